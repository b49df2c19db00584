# ============================================================================
# azdec_sram_lead.sdc  --  planned SRAM clock lead, ideal clocks only
# ============================================================================

# The clock tree stage hands the SRAM clock pins their edge ahead of the
# record registers that take the read data (timing document, section 2.3).
# Synthesis and placement time with ideal clocks, and see that lead only
# through this latency. Once the tree is built, propagated clocks replace
# it, and neither the later stages nor the sign-off read this file.

set sram_clock_lead 0.60

if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    # Synthesis keeps the units as levels of hierarchy; the layout is flat
    set_clock_latency [expr {-$sram_clock_lead}] \
        [get_pins -quiet {u_psum/u_ram*/u_macro/A_CLK u_psum/u_ram*/u_macro/B_CLK
                          u_psum.u_ram*.u_macro/A_CLK u_psum.u_ram*.u_macro/B_CLK}]
}
