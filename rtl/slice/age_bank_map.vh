// ============================================================================
// age_bank_map.vh : staging bank map, written by scripts/rebank.py
// ============================================================================
localparam BANK_COUNT = 8;
localparam BANK_WORDS = 64;
localparam BANK_WIDTH = 256;
