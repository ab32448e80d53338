# ============================================================================
# scan_count_12bit.sed : device scan count of release 1.0
# ============================================================================
# Applied to the width-4 copy of rtl/lmse_scan.sv. The count is then 12 bits
# wide and stops at 4,095, so a scan of about 4,600 cycles under swinging
# lookups reads short and test=scan_load must fail.
s/^\(  localparam int SCAN_COUNT_BITS = \)\$clog2(9 \* 2048 \/ SCAN_WIDTH + 1)$/\112/
