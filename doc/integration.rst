..
   ==========================================================================
   integration.rst : notes for placing the tracker in the receiver
   ==========================================================================

============================
Chenab-OLT integration notes
============================

1 Block
=======

Chenab-OLT is delivered as one hard block, ``olt_top``, in IHP SG13G2. It
holds the spine with the sample input, the register port, four control
slices with eight 256x64 SRAMs and the record output, and four instances of
the hardened correlator partition ``olt_corr``. The receiver places the
block unchanged, in R0, with the sample pins facing the front-end interface
on the west, the record pins facing the science data recorder on the east,
and the clock, resets, register port and test port on the south. The north
edge has no pins.

The outline is a rectangle of 4,140.48 by 2,070.24 um with its origin at
the lower left corner. The core starts 10.08 um inside the west and east
edges, 11.34 um inside the south edge and 13.92 um inside the north edge.
The block is not signed off (section 11), and every figure below names the
run that it comes from. The top's figures are those of run olt_top-c2, its
routed database before the ECO, which rests on the partitions of run
olt_corr-c3 (signed off).

1.1 Views
---------

``make views`` writes the hand-off views of both levels into
``build/views/olt_top`` and ``build/views/olt_corr`` from the databases that
sign-off judges, and ``make views-check`` reads each of them back (section
5.3). The partition's views of run olt_corr-c3 come from its ECO database,
and the top's views of run olt_top-c2 from its routed database before the
ECO.
The files of each level are listed below.

==============================  ===============================================================
File                            Contents
==============================  ===============================================================
``LEVEL.gds``                   final layout. The top's holds the partitions' and SRAMs' layouts
``LEVEL.lef``                   abstract: outline, signal pins, supply pins on the level's top
                                supply layer, obstructions over the whole outline
``LEVEL_slow.lib``,             timing view of mode ``func`` at 1.08 V 125 C, 1.20 V 25 C and
``LEVEL_typ.lib``,              1.32 V -40 C, each from sign-off's extraction of that corner
``LEVEL_fast.lib``
``LEVEL.v``                     final netlist without fillers and antenna diodes
``LEVEL_physical.v``            final netlist with every cell and the supply connections
``LEVEL_slow.spef`` and so on   sign-off's extraction of each corner
``LEVEL_func.sdc``,             block-level constraints of each mode
``LEVEL_shift.sdc``
``LEVEL_CORNER_ports.txt``      each port's slack and its budget as a delay from the clock pin
==============================  ===============================================================

Each Liberty view is written in a session of its own, without a driver on
the ports, so its arcs start at the pin. The timing model leaves derates
out, so the block's own 5% OCV is added to its setup and hold arcs, pin by
pin.
The receiver's derates reach the view's clock-to-output arcs as they reach
any cell. The top's views time the partitions by the partitions' own views,
so a path through a partition (the partitions' scan chains) is an estimate,
which the view's header says.

The SDC files source the sign-off installation's ``sdc.tcl``, which anchors
the budgets at the mean clock arrival of the built tree. A receiver that
times with the Liberty views does not need them.

2 Pins
======

The signal pins are grouped by edge as listed below. Every pin shape
touches its edge, and a route reaches it straight from outside the block.
The exact shapes are in the LEF, which the read-back holds to the GDS.

=====  =================================  ============  ===========  =====================  ===========
Edge   Pins                               Layer         Pitch (um)   Position (um)          Shape (um)
=====  =================================  ============  ===========  =====================  ===========
West   ``smp_valid``, ``smp_epoch``,      Metal3        2.52         y = 1,013.88 to        0.80 x 0.20
       ``smp_data[15:0]``                                            1,056.72
East   ``rec_valid``, ``rec_data[31:0]``  Metal3        2.52         y = 994.98 to          0.80 x 0.20
                                                                     1,075.62
South  ``reg_req``, ``reg_write``,        Metal2 and    0.48 (0.96   x = 2,051.52 to        0.20 x 0.80
       ``reg_addr``, ``reg_wdata``,       Metal4 in     on each      2,088.96
       ``reg_rdata``, ``reg_ack``         turn          layer)
South  ``clk``                            TopMetal1     none         x = 2,069.42           1.64 x 3.28
South  ``rst_n``, ``test_mode``,          TopMetal1     6.84 or      x = 1,811.78 to        1.64 x 3.28
       ``scan_en``, ``reg_clk``,                        more         2,283.74
       ``reg_rst_n``, ``scan_in``,
       ``scan_out``
=====  =================================  ============  ===========  =====================  ===========

The register port's pins sit in the mouth of the central channel, where the
block's own routes rise straight north between the southern partitions. The
TopMetal1 pins are at least three tracks (6.84 um) apart, placed clear of
the block's TopMetal1 supply stripes.

3 Keep-outs and routing over the block
======================================

The LEF closes Metal1 to TopMetal1 over the whole outline. The receiver may
route over the block on TopMetal2 only, between the block's supply straps.
The straps run east to west over the full width, 3.20 um wide, with a VSS
and a VDD strap every 60.48 um. The free tracks are the following.

==========================================  ==============================
Gap                                         Width (um)
==========================================  ==============================
Between the VSS and VDD strap of a pair     6.40
Between one pair and the next               47.68
Below the first pair (VSS at y = 29.90)     29.90
==========================================  ==============================

The receiver needs no halo around the block beyond its own spacing rules
to the outline.

4 Supply
========

``VDD`` and ``VSS`` are pins on TopMetal2, 34 straps each, and the receiver's
grid must reach every strap. The block's static drop limit is 3% per rail,
shared as 1.0% inside a partition and 2.0% at the top. The drop that the
receiver may still spend on the block's supply is the 3% less what the
block drops itself, as listed below.

=====  ===========  ====================  ========================  ==========  ==============
Rail   Limit        Partition             Top                       Block       Receiver share
=====  ===========  ====================  ========================  ==========  ==============
VDD    3% (36 mV)   0.05% (olt_corr-c3)   0.18% (olt_top-c2)        0.23%       2.77%
VSS    3% (36 mV)   0.05% (olt_corr-c3)   0.21% (olt_top-c2)        0.26%       2.74%
=====  ===========  ====================  ========================  ==========  ==============

Both levels are measured by sign-off's static analysis, with the activity of
the workload bench and ideal supplies at the level's own supply pins. The
ir and power checks of run olt_top-c2 pass.

5 Timing at the pins
====================

5.1 Budgets
-----------

Port delays count from the mean clock arrival at the block's registers,
not from the clock pin. The budgets of both modes are listed below, and
their reasons are given in the specification (section 10). Every input is
timed as driven by an ``sg13g2_buf_4`` and every output with 20 fF.

====================================  ========  =================  =================
Pins                                  Clock     ``func`` max, min  ``shift`` max, min
====================================  ========  =================  =================
``smp_*``                             clk       3.0, 0.0 ns        3.0, 0.0 ns
``rec_*``                             clk       3.4, 0.0 ns        3.4, 0.0 ns
``reg_req``, ``reg_write``,           reg_clk   10.0, 0.0 ns       10.0, 0.0 ns
``reg_addr``, ``reg_wdata``
``reg_rdata``, ``reg_ack``            reg_clk   10.0, 0.0 ns       10.0, 0.0 ns
``scan_in``, ``scan_out``             clk       1.88, 0.0 ns       10.0, 0.0 ns
(chains other than 3)
``scan_in[3]``, ``scan_out[3]``       reg_clk   5.0, 0.0 ns        10.0, 0.0 ns
====================================  ========  =================  =================

``clk`` and ``reg_clk`` are asynchronous to each other, and ``rst_n`` and
``reg_rst_n`` are asynchronous to both.

5.2 Slack
---------

The worst slack in ns at each group of pins in mode ``func`` is listed
below, with the budgets above, from the views of run olt_top-c2 (the
``olt_top_CORNER_ports.txt`` files). Setup and hold are given at every
corner.

======================  ==========  =========  ==========  =========  ==========  =========
Pins                    Setup slow  Hold slow  Setup typ   Hold typ   Setup fast  Hold fast
======================  ==========  =========  ==========  =========  ==========  =========
``smp_*``               +2.446      +0.310     +3.540      -0.191     +3.833      -0.188
``rec_*``               +2.941      +0.227     +2.892      +0.492     +3.183      +0.350
register port inputs    +6.234      +0.581     +7.666      +0.333     +8.461      +0.191
register port outputs   +8.012      +0.798     +8.736      +0.448     +9.150      +0.263
scan chains 0 to 2      +3.160      +0.684     +3.916      -0.007     +4.400      -0.090
scan chain 3            +13.655     +0.579     +14.114     +0.308     +14.371     +0.163
partition chains        +2.807      +0.932     +3.438      +0.199     +4.153      +0.066
======================  ==========  =========  ==========  =========  ==========  =========

The hold misses at the typical and fast corners fall on
``smp_data[15:10]``, ``smp_data[8:7]``, ``smp_epoch``, ``smp_valid``,
``scan_in[1]`` and ``scan_in[2]``. The other timing of the same run does not
confirm them. Sign-off's own timing of the top gives ``smp_data[8]``
+0.030 ns of hold at the fast corner, and flat timing gives it -0.002 ns.
The views of these two corners have not been read back (section 5.3), and
their figures are unconfirmed.

Flat timing joins both levels with sign-off's netlists and extractions of
runs olt_top-c2 and olt_corr-c3. Its worst slack in ns is listed below.
Setup is judged at the slow corner only.

==================================  ==========  ==========  ==========  ==========
Check                               Slow func   Slow shift  Fast func   Fast shift
==================================  ==========  ==========  ==========  ==========
setup                               -1.075      +5.917      +3.383      +6.925
hold                                +0.097      +0.097      -0.028      -0.028
setup across the partition edges    +1.084      +26.787     +4.247      +28.609
hold across the partition edges     +0.495      +0.495      +0.135      +0.135
==================================  ==========  ==========  ==========  ==========

In mode ``shift`` the ports keep their functional budgets and the scan
ports take 10 ns. Sign-off of run olt_top-c2 gives the whole block
+5.917 ns of setup at the slow corner in that mode, and its only hold misses
are the scan-data inputs of section 11. Hold buffers take 3.74% of the top's
cell area and 2.15% of the partitions', against a limit of 8%.

5.3 Read-back of the views
--------------------------

``make views-check`` times each Liberty view in a wrapper in OpenSTA with the
level's own SDC and each port's budget as the level's session anchored it,
and compares the slack at every pin with the level's own timing of the
same database and extraction, and at the slow and fast corners with the
ports that flat timing lists. It also holds the LEF to the GDS (outline,
each pin's shapes and label, obstructions, supply layer, merged layouts).
The results of runs olt_corr-c3 and olt_top-c2 are listed below.

==============  ======  ===============================  ===================================  ======
Level           Corner  View less own timing             View less flat timing                Layout
==============  ======  ===============================  ===================================  ======
``olt_corr``    slow    +0.057 ns (``dmp_data[14]``      not compared                         pass
                        max), pass
``olt_corr``    typ     -0.033 ns (``scan_out[0]``       not compared                         pass
                        max), pass
``olt_corr``    fast    -0.030 ns (``scan_out[0]``       not compared                         pass
                        max), pass
``olt_top``     slow    +0.097 ns (``reg_addr[2]``       +0.234 ns over 9 port checks         pass
                        min), fail                       (``smp_data[15]`` min), fail
``olt_top``     typ     not run                          not compared                         pass
``olt_top``     fast    not run                          not run                              pass
==============  ======  ===============================  ===================================  ======

The tolerance is 0.07 ns against the level's own timing and 0.15 ns against
flat timing. The top's slow view reads the hold at ``reg_addr[2]`` and
``smp_data[15]`` more optimistically than both, so it fails, and the typical and fast views of
the top were not read back because the check stops at the first failing
corner. The layout check covers the whole level and passes. The view is
written from the bare clock pin, so the slew that the port's driver gives
the first clock buffer is not in it. The clk budgets of flat timing count
from the mean over both levels, which the comparison allows for (0.040 ns
at the slow corner).

6 Clock
=======

``clk`` enters at the centre of the south edge and a scripted H-tree
carries it to the partitions and the spine (specification, section 7). The
insertion delay from the pin and the mean arrival from which the budgets
count are listed below.

======  ======================  ======================  =================  ===============
Corner  Insertion, top          Insertion, partition    Mean arrival,      Mean arrival,
        registers               registers               top registers      both levels
======  ======================  ======================  =================  ===============
slow    3.520 to 4.308 ns       3.612 to 4.076 ns       3.67 ns            3.85 ns
typ     not measured            not measured            2.35 ns            not measured
fast    1.468 to 1.915 ns       1.559 to 1.762 ns       1.62 ns            1.68 ns
======  ======================  ======================  =================  ===============

The insertion figures and the both-level means are flat timing of run
olt_top-c2, which is run at the slow and fast corners only. The top's means
are its views' sessions of the same run, with the ``sg13g2_buf_4`` driver on
the pin. The receiver balances its own registers that talk with the block
against these figures, or times the paths with the Liberty views, which
contain them. Inside a partition the registers' mean arrival is 2.11 ns
(slow), 1.34 ns (typ) and 0.92 ns (fast) after its ``clk`` pin, from the
views of run olt_corr-c3.

The tree's figures in flat timing are listed below.

======================================  ==================  ==================  ========
Figure                                  Slow                Fast                Limit
======================================  ==================  ==================  ========
partition ``clk`` pins (taps)           1.733 to 1.752 ns   0.745 to 0.756 ns
tap spread                              0.019 ns            0.011 ns            0.100 ns
insertion, top registers                4.308 ns            1.915 ns            4.6 ns
insertion, partition registers          4.076 ns            1.762 ns            4.6 ns
skew over the ``clk`` domain            0.788 ns            0.447 ns            0.6 ns
skew without the SRAM clock pins        0.788 ns            0.447 ns
SRAM lead on the register mean          -0.003 to 0.245 ns  0.005 to 0.155 ns
======================================  ==================  ==================  ========

The skew misses its target at the slow corner (section 11). The SRAM clock
pins do not set it, and the SRAMs of slices 0 and 1 lead by the most.

``reg_clk`` reaches only the register port's registers, with a mean arrival
of 0.67 ns after its pin at the slow corner, 0.42 ns at the typical corner
and 0.27 ns at the fast corner (views of run olt_top-c2). It has no phase
relation to ``clk`` and runs at up to 50 MHz.

6.1 Rebuilding the H-tree
-------------------------

``make htree`` rebuilds the tree from the placed top with
``flow/scripts/htree.tcl``, after ``make place`` or any change of the top's
placement, and the routing stages follow it. The script finds everything by
query, so it follows a moved partition, SRAM or pin. It reads the
following:

* the ``clk`` port and its net, and the die area
* the instances of ``olt_corr``, their boxes (which give the spine) and
  their ``clk`` pins (which give the slot nodes' x)
* the instances of the SRAM, whose inner edges bound the central column
* the clock gates (``sg13g2_slgcp_1``) and their gated nets, and the
  ``reg_clk`` net
* the partition's slow Liberty view, whose clock-tree paths give the
  partitions' register window
* ``OLT_SRAM_LEAD``, the SRAM leaves' lead (0.10 ns unless set)

It writes the node buffers (``htree_trunk``, ``htree_centre``,
``htree_slot_*``, ``htree_tap_*``, ``htree_sram_*``, ``htree_gates_*``,
``htree_riser_*``, ``htree_branch_*``), the balancing chains
(``htree_chain_*``), the subtrees of the spine and the database
``4_1_htree.odb``. A chain sits in front of its node buffer, so the node's
``sg13g2_buf_16`` always drives the sinks, and chains also sit in front of
the clock gates' and the partitions' ``clk`` pins. The tree takes no wider
routing rule (``-apply_ndr none``). Every clock net that drives no
register's clock pin is held to Metal5 and TopMetal1 by
``set_routing_layers -clock``, while the leaf nets stay on the signal
layers. Its log gives each subtree's window and each tap's
arrival on global-route parasitics, and the clock report of each corner
follows it.

7 Resets
========

Each domain has its own reset, asserted asynchronously and released by a
two-stage synchronizer of its own clock. The sequence of each is listed
below.

===============  ==========================================================================
Reset            Sequence
===============  ==========================================================================
``rst_n``        Assert at any time. Release with ``clk`` running, and the core leaves reset
                 on the second ``clk`` edge after the release. While in reset, samples are
                 ignored, no record is sent and no register request is acknowledged. A
                 record burst in flight is cut, and the recorder must drop a burst shorter
                 than a record or without the sync code 0xA7 in beat 0. The SRAMs keep their
                 contents. The first strobe after the release sends no records.
``reg_rst_n``    Assert at any time. Release with ``reg_clk`` running. While in reset,
                 ``reg_ack`` is low and no request is taken. After the release no transfer
                 starts before the core's busy level is low and 8 ``reg_clk`` cycles have
                 passed.
===============  ==========================================================================

The two resets may be released in either order. A request pending when the
core leaves reset is served then, so the processor must not rely on a
request being dropped by a core reset.

8 Register port
===============

The register port is a four-phase handshake on ``reg_clk`` (interface
document, section 4). Its request level crosses into ``clk`` through a
two-stage synchronizer, the core captures address, direction and data when
it takes the request, and a busy level and the acknowledge cross back the
same way. The processor must follow these rules.

* ``reg_write``, ``reg_addr`` and ``reg_wdata`` are stable from the rise of
  ``reg_req`` until ``reg_ack`` rises.
* ``reg_req`` stays high until ``reg_ack`` is high, and a new request is
  raised only after ``reg_ack`` has fallen.
* ``reg_rdata`` is read while ``reg_ack`` is high.
* A request is acknowledged within 64 ``reg_clk`` cycles, and an access to a
  slice's channel registers or SRAMs may wait up to 12,000 ``clk`` cycles
  after a strobe while that slice processes it. The processor's bus timeout
  must allow for both.

An access that reaches a slice takes one more ``clk`` cycle than an access
to the global registers, because each slice registers its read data before
the central select and launches its SRAM inputs from registers of its own.
The cycle falls within the acknowledge time of 64 ``reg_clk`` cycles that
the interface document gives (section 4.1), and no pin or budget depends on
it.

9 Scan
======

The block has 20 full-scan chains, shifted at 25 MHz in mode ``shift``
(``scan_en`` and ``test_mode`` at 1, ``rst_n`` and ``reg_rst_n`` held high).
The chains are listed below, with their lengths in runs olt_top-c2 and
olt_corr-c3.

========  ===========================  ========  ======================================
Chains    Registers                    Clock     Length
========  ===========================  ========  ======================================
0 to 2    the top's ``clk`` registers  clk       4,037 each
3         the top's ``reg_clk``        reg_clk   89
          registers
4 to 19   partition m's chains 0 to 3  clk       1,883, 1,883, 1,883 and 1,881 in each
          at 4m + 4 to 4m + 7                    partition
========  ===========================  ========  ======================================

The longest chain takes 4,037 shift cycles. There is no scan shift
simulation of run olt_top-c2's databases, and the shift of the chains at
their full length is not yet confirmed on this run. The registers below have
no reset, so their bits are unknown until the tester's first load, and a
tester must mask them on an unload that precedes it. Bits that capture an
SRAM output are unknown until the SRAM has been written, and must be masked
on capture as well.

=======  ===================================================================  ======
Chains   Registers                                                            Bits
=======  ===================================================================  ======
3        ``u_reg_port``: ``port_wdata``, ``port_addr``, ``port_write``        45
0 to 2   ``u_reg_core``: ``core_rdata``, ``time_wdata``, 32 of the 64 bits     120
         of ``rq_wdata``, ``request_addr``, ``rq_index``, ``request_slice``,
         ``rq_write``, ``request_write``
0 to 2   ``u_timebase``: ``pending_value``                                    32
0 to 2   ``u_broadcast``: ``west_data`` and the four copies of the samples    80
0 to 2   ``u_slice0`` to ``u_slice3``, each slice's ``u_sequencer``:          292
         ``model_write_data``, ``memory_index``, ``memory_write``
=======  ===================================================================  ======

The position of each bit in its chain is in the scan stitcher's log of the
run.

10 Power
========

Each partition draws 40.7 mW at the typical corner under the sustained
workload (one sample epoch every four cycles, 32 records per millisecond),
from sign-off of run olt_corr-c3, so the four draw 163 mW. Sign-off's power
check of run olt_top-c2 passes and counts each partition with this figure.
The whole block draws 236.5 mW (sign-off of run olt_top-c2, routed
database), of which the top's own logic, clock tree and SRAMs take about
73 mW. The partition's clock tree share is not measured in run
olt_corr-c3.

11 Known limits
===============

The block is not signed off. The open items of run olt_top-c2, the top's
routed database before its ECO, are the following. Its clocks, antenna, ir
and power checks pass, and its DRC fails on the TopMetal1 notch below.

* Setup misses by 1.0755 ns at the slow corner on 69 endpoints, worst from
  ``u_record_out/owner[3]`` to ``u_record_out/rec_data[28]``. Weak cells
  drive long wires whose extracted capacitance is above the flow's
  estimate. None of these paths touches a pin.
* Hold misses by 0.028 ns at the fast corner on 5 scan-data inputs inside
  slices 0 and 1, in both modes.
* 2 SRAM ``A_DIN`` pins are over their slew limit at the slow corner
  (0.650 ns against 0.595 ns). 10 pins are over their capacitance limit at
  the slow corner, 6 drivers up to 376.3 fF against 300 fF and 4 SRAM
  ``A_DOUT`` pins up to 80.7 fF against 64 fF.
* One TopMetal1 notch is left by the router, at (2,832.08, 944.16) um,
  which sign-off's routing and DRC checks both report.
* Flat timing reads the skew over the ``clk`` domain at 0.788 ns at the
  slow corner against 0.6 ns, and the hold of ``smp_data[7]`` and
  ``smp_data[8]`` at -0.002 ns at the fast corner.

The ECO of run olt_top-c2, whose database sign-off now judges, leaves setup
0.783 ns short on 6 endpoints inside slice 0, meets hold at both corners,
removes the TopMetal1 violation and leaves 11 pins over their slew or
capacitance limits, among them two history SRAMs' ``A_CLK`` just over their
typical and fast limits. Its whole sign-off run passes DRC, LVS, routing,
antenna, clocks, power and drop. Flat timing of it reads setup -0.783 ns
and a hold of -0.003 ns on ``smp_data[8]`` at the fast corner, and its
views read back with the same misses as above. The tables of this document
stay those of the routed database.

The views have limits of their own.

* The Liberty views cover mode ``func`` only.
* The top's slow view fails its read-back, and its typical and fast views
  have not been read back (section 5.3).
* The top's views count their clock-tree path arcs from the bare pin
  (3.07 to 3.82 ns at the slow corner), so section 6 gives the insertion
  delay with the driver.
* The top's views rest on the partitions' views for the partition chains,
  and these figures are estimates.
