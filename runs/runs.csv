run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,commit
001,2026-12-25 18:53,age_slice,global route (stopped),0.0430,0.000,0.0075,1528,,,364485f+
002,2026-12-25 19:00,age_slice,global route (stopped),0.0459,0.000,0.0104,1776,,,364485f+
003,2026-12-25 19:03,age_slice,global route (stopped),-0.0445,-0.103,-0.0082,0,,,364485f+
004,2026-12-25 19:05,age_slice,global route (stopped),-0.0691,-0.202,0.0122,0,,,364485f+
005,2026-12-25 19:08,age_slice,global route (stopped),,,,3,,,364485f+
006,2026-12-25 19:11,age_slice,global route (stopped),-0.0355,-0.079,0.0092,0,,,364485f+
007,2026-12-25 19:15,age_slice,sign-off (FAIL),0.0360,0.000,0.0012,0,1194,5914.5,364485f+
008,2026-12-25 19:50,age_slice,global route (stopped),-0.0783,-0.679,0.0137,32558,,,364485f+
009,2026-12-25 19:57,age_slice,global route (stopped),-0.0636,-0.279,0.0138,3,,,364485f+
010,2026-12-25 20:35,age_slice,global route (stopped),-0.0874,-0.457,0.0144,2077,,,364485f+
011,2026-12-25 20:44,age_slice,global route (stopped),-0.2768,-27.268,0.0145,2438,,,364485f+
012,2026-12-25 19:31,age_top,global route (stopped),-0.1042,-7.842,-0.2371,0,,,f5d8a0c+
013,2026-12-25 19:58,age_top,global route (stopped),-0.3155,-84.397,-0.0440,0,,,f5d8a0c+
014,2026-12-25 20:43,age_top,final (routed despite timing),-0.3261,-93.636,-0.0221,0,422,8611.0,f5d8a0c+
015,2026-12-25 22:12,age_slice,global route (trial A at 114 x 14; B to F in the record),-0.1423,-1.656,0.0091,670,,,d52ddf0+
016,2026-12-25 23:00,age_slice,detailed route (part b; router stopped),-0.0799,-0.450,-0.0173,15,11212,,e4ba9a1
017,2026-12-25 22:50,age_top,global route (trials T1 to T3 stopped),-0.0892,-1.008,-0.0603,0,,,e4ba9a1+
018,2026-12-25 23:39,age_top,final (routed despite timing),-0.0500,-0.209,-0.0173,0,249,8234.6,dcfb5ec+
019,2026-12-26 06:39,age_top,final (ECO stage; router left faults),-0.0285,-2.287,0.0109,0,2622,9671.6,1729183
020,2026-12-26 13:35,age_top,final (ECO stage; no router fault),-0.0137,-0.0331,0.0177,0,0,8626.8,253227f
021,2026-12-26 15:35,age_slice,sign-off (PASS; part b at 111 x 14; no router violation),0.0601,0.000,0.0142,0,0,5491.0,48e2e03
022,2026-12-26 16:05,age_top,final (stages of run 020 on the 111-step slices; sign-off slack passed),-0.0340,-0.0853,0.0175,0,0,8495.0,48e2e03
023,2026-12-26 16:45,age_top,sign-off (PASS; timer correlated with sign-off; M7 per slice),0.0078,0.000,0.0128,0,0,8260.5,d5d0591
024,2026-12-26 21:44,age_slice,sign-off (PASS; link budget 415 ps with the OCV allowance),0.0411,0.000,0.0109,0,0,5527.6,2a49ea1
025,2026-12-26 21:55,age_top,sign-off (PASS; release 1.0; on slice run 024; straps and supply pins cut back to the die),0.0111,0.000,0.0045,0,0,8452.7,7e2675d
026,2026-12-27 05:13,age_top,sign-off (PASS; slice clock lead at the bare insertion; hold repair without padding; whole run in a clean checkout of a43d692),0.0102,0.000,0.0055,0,0,8152.1,166af5f
027,2026-12-27 19:28,age_slice,sign-off (PASS; cfg_drop for the port drop; utilization 51.47% below 52 +/- 0.51%),0.0454,0.000,0.0111,0,0,5480.9,5fbe88c
028,2026-12-27 19:41,age_top,final (port-event and handshake mends on slice run 027; flat hold at func FF -3.2 ps),0.0092,0.000,0.0072,0,0,8182.4,f1fdefa
029,2026-12-28 01:13,age_top,sign-off (PASS; ECO hold aim 17 ps at the slices' receive pins on the route of run 028; flat timing passes),0.0092,0.000,0.0072,0,0,8216.8,22a4635
