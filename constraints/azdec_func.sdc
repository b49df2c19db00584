# ============================================================================
# azdec_func.sdc  --  functional mode constraints, 155 MHz grade
# ============================================================================

# The 155 MHz grade: clk_core at 6.45 ns with a setup uncertainty of
# 3% of the period. The 175 MHz grade has its own file; the rest of the
# mode is common to both.

set core_period            6.45
set core_setup_uncertainty 0.194

source [file join [file dirname [info script]] azdec_func_common.sdc]
