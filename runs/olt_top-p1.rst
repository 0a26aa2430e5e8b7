..
   ==========================================================================
   olt_top-p1.rst : first top placement on the first outline
   ==========================================================================

=====================================
olt_top-p1: first top placement
=====================================

The top (RTL of 13:26) was placed on the outline of 4,236.48 by 2,118.24 um
with the partitions of run olt_corr-p2 as hardened blocks, their views taken
from the placed partition. The floorplan came out as designed: partitions in
the four corners, the northern pair in MX, the SRAM rows back to back, and
every pin on its edge. The floorplan check passed all items on the placed
database.

Three faults stopped the first attempts, and each was fixed in the flow:

1. Synthesis read the partition's Liberty and still synthesized olt_corr
   inside the top, because the front end black-boxes only the cells of
   ``ADDITIONAL_LIBS``. The top now keeps olt_corr as a front-end black box.
2. The front end gives each black-boxed olt_corr instance the partition's
   local parameters, which the timer's netlist reader refuses::

       [ERROR STA-0171] .../1_2_yosys.v line 713277, syntax error

   ``top_canonicalize.tcl`` strips them before synthesis.
3. The kit's SRAM Liberty limits ``A_DOUT`` to 6.4e-14 pF, and the resizer
   stopped on it::

       [ERROR RSZ-0169] Max cap for driver u_slice3/u_model_sram/u_macro/A_DOUT[9]
       of type RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

   The flow reads run-time copies with 0.064 pF, the top of the pin's delay
   tables, and the SDC holds the pins to that value.

Placement then ended as follows::

    Design area 7172563 um^2 81% utilization.
    wns max -4.18
    tns max -2301.10

The top's own cells take 1,533,700 um2 placed, 16% more than after the scan
swap, so the spine's rows were 55% full. The worst path starts at
``u_slice1/u_cordic/z[4]`` and ends at
``u_slice1/u_sequencer/accumulator[72]``, through 68 cells and an arrival of
11.09 ns. The CORDIC's angle feeds the sequencer's wide accumulator without a
register between them. A setup repair was stopped at -2.33 ns after 760
iterations, since its endpoints (``eval_tau``, the accumulators) need
pipelining in the RTL and the RTL was being replaced.

The table below compares placement with the stopped repair.

=================  =============  ================
Figure             Placed         Repair, stopped
=================  =============  ================
WNS, slow          -4.18 ns       -2.33 ns
TNS, slow          -2,301 ns      -1,392 ns
Failing ends       not reported   1,410
=================  =============  ================

Not checked: hold, routing and the drop, which wait for the clock tree.
