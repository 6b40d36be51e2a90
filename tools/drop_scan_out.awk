# ============================================================================
# drop_scan_out.awk : take scan_out off a netlist for equivalence
# ============================================================================

# The port leaves the header and becomes a plain wire, so the tie cells that
# drive it stay legal.
/^module / { header = 1 }
header && /^ *scan_out[,)]/ {
    if ($0 ~ /\)/) { sub(/,[ \t]*$/, "", previous); print previous ");"; previous = ""; header = 0; next }
    next
}
header {
    if (previous != "") print previous
    previous = $0
    if ($0 ~ /\);/) { print previous; previous = ""; header = 0 }
    next
}
/^ *output +(\[[0-9]+:[0-9]+\] +)?scan_out;/ { sub(/output/, "wire"); print; next }
{ print }
