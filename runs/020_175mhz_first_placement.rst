..
   ============================================================================
   020_175mhz_first_placement.rst  --  release 1.1's RTL placed at 5.714 ns
   ============================================================================

=============================================
Run 020: Release 1.1's RTL placed at 5.714 ns
=============================================

1. Setup
========

ECO 1 was folded into the RTL (commit 50ad684) and the block was
synthesized and placed with the 175 MHz constraints (5.714 ns, 0.172 ns of
setup uncertainty, 5% OCV, slow corner), with scan flops and clock gates, as
in release 1.0's flow. Placed timing uses ideal clocks and the placer's wire
estimate. Each run took about 4 minutes on 8 threads.

2. Runs
=======

The three syntheses that decided the plan are listed below.

====  ==============================  ============  =========  ============  ===========
Run   Synthesis                       Synthesis     Placed     Failing       Cell area
                                      estimate      WNS (ns)   endpoints     (mm2)
====  ==============================  ============  =========  ============  ===========
a     clock given (release 1.0's      missed by     -0.647     565           1.522
      mode)                           0.90 ns
b     each datapath unit alone, at    met           --         --            --
      4.5 and 4.0 ns
c     free period at a 1:1 trade-     5.19 ns       -0.063     3             1.576
      off, planned SRAM lead in the
      constraints
====  ==============================  ============  =========  ============  ===========

In run a the worst placed paths were, by unit: SRAM read data into the
record registers (-0.647 ns, 385 endpoints), the start select from
``azdec_polyphase`` into the sums of ``azdec_psum`` (-0.414 ns), the deramp
products (-0.369 ns), the phasor lookups (-0.284 ns) and the polyphase
products (-0.278 ns). The synthesis log said why::

    [FLOW-040] ... the clock of 5.71 ns is missed by 0.90 ns, at clk_core
    [FLOW-042] the clock is out of reach, so [synthesis] aims at what is in
               reach ... and other paths may miss by as much as the worst

Under a free period the synthesis log named the SRAM read path as the
period's floor (5.705 ns): the macro's access is out of synthesis's reach,
so every other path had been built for the same miss. Run b confirmed that
no unit is deep: ``azdec_polyphase``, ``azdec_deramp``, ``azdec_reramp``,
``azdec_phasor_rom`` and ``azdec_out`` each met 4.0 ns alone. Run c gave
synthesis the SRAM clock lead that the clock tree stage builds, as a latency
on the SRAM clock pins, and freed the period.

3. Figures of run c
===================

Flops and cells by unit at the first synthesis of the folded RTL are listed
below (``units.rpt`` of the synthesis). The flop count is release 1.1's:
no stage was added.

==================  =======  ======  =======  ==========
Unit                Cells    Flops   Buffers  Cell um2
==================  =======  ======  =======  ==========
u_seed              17,895   2,795   1,259    277,393
u_polyphase0/1      17,490   935     1,483    215,917
                    17,505   928     1,493    216,525
u_reramp0/1         10,280   597     735      126,032
                    10,199   590     737      125,121
u_deramp0/1         7,153    746     482      100,619
                    7,120    725     479      99,585
u_psum              4,516    896     620      81,815
u_regs              3,560    779     396      64,642
four phasor ROMs    15,124   292     1,676    156,893
two phase loops     4,359    530     96       60,278
u_out               1,461    277     17       23,830
others              1,365    375     153      27,652
total               118,027  10,465  9,626    1,576,302
==================  =======  ======  =======  ==========

Under a free period synthesis leaves buffer trees for the placer to rebuild,
so 9,626 of the cells are buffers (3,378 in run a); without them the count
is 108,401.

The placed utilization from the project's own report (``report.tcl``) was
67.3% (68.1% in run a), in release 1.0's outline. The channels' density
from ``flow/channel_density.py`` is given below.

==============  ================  ================
Region          Run a             Run c
==============  ================  ================
south channel   70.2%             65.9%
north channel   70.4%             67.4%
centre band     66.4%             68.1%
west region     64.2%             65.3%
east region     65.3%             63.2%
==============  ================  ================

4. Outcome
==========

No pipeline stage is added (specification, section 9.2). The synthesis mode
changed in tools/ (commit cb5f680), and the SRAM clock lead went into the
constraints and the clock tree stage (commit b65d160). Global routing and
detailed routing of this netlist are run 021.
