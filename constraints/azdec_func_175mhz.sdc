# ============================================================================
# azdec_func_175mhz.sdc  --  functional mode constraints, 175 MHz grade
# ============================================================================

# The 175 MHz grade: clk_core at 5.714 ns with a setup uncertainty of
# 3% of the period. The 155 MHz grade has its own file; the rest of the
# mode is common to both.

set core_period            5.714
set core_setup_uncertainty 0.172

source [file join [file dirname [info script]] azdec_func_common.sdc]
