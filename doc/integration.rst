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
Every figure below names the run that it comes from. The top's figures are
those of run olt_top-c2g, the ECO database of run olt_top-c2 that sign-off
judges, which rests on the partitions of run olt_corr-c3 (signed off). The
state of sign-off and the open items are given in section 11.

1.1 Views
---------

``make views`` writes the hand-off views of both levels into
``build/views/olt_top`` and ``build/views/olt_corr`` from the databases that
sign-off judges, and ``make views-check`` reads each of them back (section
5.3). Both come from ECO databases, the partition's of run olt_corr-c3 and
the top's of run olt_top-c2g. The files of each level are listed below.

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
the ports, so its arcs start at the pin. Every input is given the
transition that the SDC's ``sg13g2_buf_4`` driver gives it, because the
view's checks and clock arcs are single values taken at the pin's
transition while the view is written. The port table comes from a session
of its own that reads the extraction ahead of the SDC, as sign-off does, so
that the budgets count from the extracted mean clock arrival and the ports'
loads are kept. The timing model leaves derates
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
VDD    3% (36 mV)   0.05% (olt_corr-c3)   0.18% (olt_top-c2g)       0.23%       2.77%
VSS    3% (36 mV)   0.05% (olt_corr-c3)   0.21% (olt_top-c2g)       0.26%       2.74%
=====  ===========  ====================  ========================  ==========  ==============

Both levels are measured by sign-off's static analysis, with the activity of
the workload bench and ideal supplies at the level's own supply pins. The
ir and power checks of run olt_top-c2g pass, with 2.13 mV on VDD and 2.54 mV
on VSS at the top.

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
below, with the budgets above, from the views of run olt_top-c2g (the
``olt_top_CORNER_ports.txt`` files). Setup and hold are given at every
corner.

======================  ==========  =========  ==========  =========  ==========  =========
Pins                    Setup slow  Hold slow  Setup typ   Hold typ   Setup fast  Hold fast
======================  ==========  =========  ==========  =========  ==========  =========
``smp_*``               +2.430      +0.325     +3.540      -0.190     +3.832      -0.187
``rec_*``               +2.845      +0.713     +2.829      +0.804     +3.147      +0.563
register port inputs    +6.234      +0.581     +7.666      +0.333     +8.461      +0.191
register port outputs   +8.012      +0.798     +8.736      +0.448     +9.150      +0.263
scan chains 0 to 2      +3.142      +0.708     +3.865      -0.006     +4.370      -0.096
scan chain 3            +13.655     +0.579     +14.114     +0.308     +14.371     +0.163
partition chains        +2.793      +0.945     +3.437      +0.199     +4.152      +0.067
======================  ==========  =========  ==========  =========  ==========  =========

The partition chains are timed through the partitions' Liberty views, and
their figures are estimates. The views of the typical and fast corners miss
hold on ``smp_data[15:10]``, ``smp_data[8:7]``, ``smp_epoch`` and
``smp_valid`` by up to 0.190 ns, on ``scan_in[2]`` at both corners and on
``scan_in[1]`` at the fast corner. The other timing of the same run does not
confirm them in size. Sign-off's own timing of the top meets hold at every
corner, and its worst endpoint is ``smp_data[8]`` with +0.079 ns at the
typical and +0.030 ns at the fast corner. Flat timing misses it by 0.002 ns
on ``smp_data[8]`` at the fast corner, with the budget counted from the mean
over both levels (section 11). In these two views the hold budget of the
``clk`` inputs counts from 1.960 ns (typical) and 1.319 ns (fast) after the
pin, ahead of the top's mean arrival in the same sessions (2.35 and
1.62 ns), while the slow view counts it from 3.676 ns, at the mean. The
read-back compares each view with the session that wrote it (section 5.3),
so it does not settle the difference, and the views' hold figures at these
two corners remain unconfirmed.

Flat timing joins both levels with sign-off's netlists and extractions of
runs olt_top-c2g and olt_corr-c3. Its worst slack in ns is listed below.
Setup is judged at the slow corner only.

==================================  ==========  ==========  ==========  ==========
Check                               Slow func   Slow shift  Fast func   Fast shift
==================================  ==========  ==========  ==========  ==========
setup                               +0.066      +5.907      +3.346      +6.923
hold                                +0.098      +0.098      -0.002      -0.002
setup across the partition edges    +1.109      +26.785     +4.246      +28.608
hold across the partition edges     +0.494      +0.494      +0.135      +0.135
==================================  ==========  ==========  ==========  ==========

In mode ``shift`` the ports keep their functional budgets and the scan
ports take 10 ns. Sign-off of run olt_top-c2g gives the whole block
+5.907 ns of setup at the slow corner in that mode, and hold is met at every
corner with +0.030 ns at the fast corner, as in mode ``func``. Hold buffers
take 4.11% of the top's cell area and 2.15% of the partitions', against a
limit of 8% (flat timing of run olt_top-c2g).

5.3 Read-back of the views
--------------------------

``make views-check`` times each Liberty view in a wrapper in OpenSTA with the
level's own SDC and each port's budget as the level's session anchored it,
and compares the slack at every pin with the level's own timing of the
same database and extraction, and at the slow and fast corners with the
ports that flat timing lists. It also holds the LEF to the GDS (outline,
each pin's shapes and label, obstructions, supply layer, merged layouts).
The results of runs olt_corr-c3 and olt_top-c2g are listed below.

==============  ======  ===============================  ===================================  ======
Level           Corner  View less own timing             View less flat timing                Layout
==============  ======  ===============================  ===================================  ======
``olt_corr``    slow    +0.057 ns (``dmp_data[14]``      not compared                         pass
                        max), pass
``olt_corr``    typ     -0.033 ns (``scan_out[0]``       not compared                         pass
                        max), pass
``olt_corr``    fast    -0.030 ns (``scan_out[0]``       not compared                         pass
                        max), pass
``olt_top``     slow    +0.097 ns (``reg_addr[2]``       +0.249 ns over 9 port checks         pass
                        min), fail                       (``smp_data[15]`` min), fail
``olt_top``     typ     +0.066 ns (``reg_addr[2]``       not compared                         pass
                        min), pass
``olt_top``     fast    +0.040 ns (``reg_addr[2]``       +0.301 ns over 48 port checks        pass
                        min), pass                       (``scan_in[7]`` max), fail
==============  ======  ===============================  ===================================  ======

The tolerance is 0.07 ns against the level's own timing and 0.15 ns against
flat timing. The level's own timing is the session that wrote the view,
with the ``sg13g2_buf_4`` driver on the ports. The top's slow view reads the
hold at ``reg_addr[2]`` and ``smp_data[15]`` more optimistically than both,
so it fails. ``make views-check`` reads every corner back and fails at the
end on any miss. The typical and fast views agree with the top's own
timing. The fast view reads the setup at
``scan_in[7]`` more optimistically than flat timing, and that port starts
chain 7 in partition 0, which the view times through the partition's view
(an estimate). The layout check covers the whole level and passes. The view
is written from the bare clock pin, so the slew that the port's driver gives
the first clock buffer is not in it. The clk budgets of flat timing count
from the mean over both levels, which the comparison allows for (0.039 ns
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
slow    3.520 to 4.309 ns       3.612 to 4.076 ns       3.67 ns            3.85 ns
typ     not measured            not measured            2.35 ns            not measured
fast    1.469 to 1.915 ns       1.559 to 1.762 ns       1.62 ns            1.68 ns
======  ======================  ======================  =================  ===============

The insertion figures and the both-level means are flat timing of run
olt_top-c2g, which is run at the slow and fast corners only. The top's means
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
partition ``clk`` pins (taps)           1.733 to 1.753 ns   0.745 to 0.757 ns
tap spread                              0.020 ns            0.011 ns            0.100 ns
insertion, top registers                4.309 ns            1.915 ns            4.6 ns
insertion, partition registers          4.076 ns            1.762 ns            4.6 ns
skew over the ``clk`` domain            0.788 ns            0.447 ns            0.6 ns
skew without the SRAM clock pins        0.788 ns            0.447 ns
SRAM lead on the register mean          -0.079 to 0.245 ns  -0.001 to 0.155 ns
======================================  ==================  ==================  ========

The skew misses its target at the slow corner (section 11). The SRAM clock
pins do not set it. The SRAMs of slices 0 and 1 lead the register mean by
up to 0.245 ns, and those of slices 2 and 3, whose clock pins the ECO gave
a buffer each, lag it by up to 0.079 ns.

The arrival at the top's clock pins by subtree of the tree at the slow
corner, with sign-off's extraction of run olt_top-c2g, is listed below
(``make -f flow/flat.mk clock-arrivals``). It is counted on the same basis
as the insertion figures above.

==========================================  ==========  ========  ========  ========
Subtree                                     Clock pins  Mean      Earliest  Latest
==========================================  ==========  ========  ========  ========
centre tap                                  694         3.647 ns  3.520 ns  3.677 ns
west tap                                    2,161       3.857 ns  3.568 ns  4.227 ns
east tap                                    2,275       3.931 ns  3.710 ns  4.176 ns
gated subtrees                              6,781       3.901 ns  3.588 ns  4.173 ns
behind the clock-slew buffers               202         4.133 ns  3.884 ns  4.309 ns
SRAMs of slices 0 and 1                     4           3.604 ns  3.603 ns  3.606 ns
SRAMs of slices 2 and 3 (ECO buffers)       4           3.908 ns  3.887 ns  3.928 ns
all                                         12,121      3.888 ns  3.520 ns  4.309 ns
==========================================  ==========  ========  ========  ========

The subtrees are balanced before routing, and the west, east and gated
subtrees each spread by 0.47 to 0.66 ns once routed. The clock-slew buffers
are added after the balance, and the registers behind them arrive latest.

``reg_clk`` reaches only the register port's registers, with a mean arrival
of 0.67 ns after its pin at the slow corner, 0.42 ns at the typical corner
and 0.27 ns at the fast corner (views of run olt_top-c2g). It has no phase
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
layers. The nodes of each column are centred on an x whose TopMetal1 wire
keeps clear of the grid's stripe pairs (specification, section 7.4), and the
column's x is in the log.

After the top's full detailed route, ``make signoff`` (flow.mk
``top-route``) routes the tree's nine nets alone from a copy of the
global route, in a scratch database with every other net's pins taken off
and Metal2 to Metal4 blocked except over the tree's pins
(``flow/scripts/htree_preroute.tcl``), puts their wires into the routed
top in place of the router's own, as fixed wiring
(``flow/scripts/htree_fix.py --replace``, which lists each net's wire by
layer before and after), and routes the top again in detail so that the
nets in the tree's way move round it (``flow/scripts/htree_insert.tcl``).
Antennas left by that route are repaired in up to three rounds; the repair
can take out a tree net's wire (run olt_top-c5), so the pre-route's wire
of any tree net left without one is put back before the next route
(``htree_fix.py --missing``), and ``flow/scripts/htree_compare.py`` fails
the stage if any tree net's wire differs from the pre-route's by layer
length or vias. Without this the detailed
router moved parts of the tree to Metal4 where the signal nets crowded it,
and with the tree's wires in place before the full route that route did
not converge (run olt_top-t6). Its log gives each subtree's window and each tap's
arrival on global-route parasitics, and the clock report of each corner
follows it.

The subtrees spread once routed, so the routed top's tree is balanced once
more on its extraction, by the stage ``top-clock-eco`` of ``make
signoff`` (``flow/scripts/top_clock_eco.tcl`` with
``top_clock_balance.tcl``), before the timing ECO. First every net whose
wire is more than twice its pins' half-perimeter (80 um or more) is routed
again alone (``flow/scripts/top_detours.tcl``): the full route led such nets
round the two rows of SRAMs in the spine, over which only TopMetal1 runs
upright, and in run olt_top-c5 three of them in a row put 0.42 ns on the
whole east tap's subtree. The H-tree's wires are compared before and after
(``htree_compare.py``). The incremental global route takes a net up again
only where its pins' positions changed, so the step takes each net's first
load pin off in one incremental route and puts it back in a second, in
which the router routes the whole net again on the finished route's
congestion; the stage fails if the nets' wire does not fall by a tenth.
The balance then reads the routed
database, its extraction at both corners and the partition's slow view, and
walks the clk tree from the port by query (buffers, inverters and clock
gates). It writes ``sg13g2_buf_4`` stages named ``clock_balance_*`` in front
of the highest nodes whose sinks all arrive early, until every register,
SRAM and partition register window lies within ``TOP_CLOCK_WINDOW`` (0.45
ns) of the latest sink at the slow corner; it adds delay only, and leaves
the H-tree's own nine nets with their pins. A partition's window is its
clk pin's arrival plus the view's shortest and longest clock-tree paths
times the SDC's late derate (1.05), since flat timing derates the
partition's own tree as it derates the top's. Where the partitions'
windows end later than the top's latest register or SRAM clock pin, each
partition first loses as many of the H-tree's delay stages in front of
its clk pin as bring the two ends nearest, all four alike, so that the
latest sink, and with it the insertion delay, comes no later than it must.
It routes the changed nets
again, writes the database and extracts it in a session of its own, and the
timing ECO starts from that database and extraction. After a new placement
the tree is rebuilt by ``make htree`` and the routing stages, and this
stage balances the new route again.

7 Resets
========

Each domain has its own reset, which its synchronizer asserts and releases
at edges of the domain's own clock (specification, section 5.1). ``rst_n``
and ``reg_rst_n`` are asynchronous and may be asserted at any time for any
width. The sequence of each is listed below.

===============  ==========================================================================
Reset            Sequence
===============  ==========================================================================
``rst_n``        The core reset is asserted at the second ``clk`` edge after ``rst_n``
                 falls (the third if the fall comes within a flip-flop's setup time of an
                 edge). Records stop at that edge, and ``rec_valid`` is low from it on. A
                 record burst in flight is cut, and the recorder must drop a burst shorter
                 than a record or without the sync code 0xA7 in beat 0. Release with
                 ``clk`` running. The core leaves reset at the third ``clk`` edge after
                 ``rst_n`` rises, and the fourth ``clk`` edge after the release is the
                 first at which the core takes a sample. A rise within a flip-flop's
                 recovery time of an edge moves both one edge later. While in reset,
                 samples are ignored, no record is sent and no register request is
                 acknowledged. The SRAMs keep their contents. The first strobe after the
                 release sends no records.
``reg_rst_n``    The register domain's reset is asserted at the second ``reg_clk`` edge
                 after ``reg_rst_n`` falls, and released at the third after it rises, with
                 the same exceptions as ``rst_n``. Release with ``reg_clk`` running. While
                 in reset, ``reg_ack`` is low and no request is taken. After the domain
                 leaves reset no transfer starts before the core's busy level is low and
                 8 ``reg_clk`` cycles have passed.
===============  ==========================================================================

The two resets may be released in either order. A request pending when the
core leaves reset is served once the core takes requests again (interface
document, section 4.2), so the processor must not rely on a request being
dropped by a core reset.

At power-up, hold ``rst_n`` and ``reg_rst_n`` low while ``clk`` and
``reg_clk`` start. Until each domain's reset is asserted, at the second edge
of its clock, its registers hold what they powered up with, and
``rec_valid``, ``rec_data``, ``reg_ack`` and ``reg_rdata`` are undefined:
the recorder and the processor must ignore them until then.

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
The chains are listed below, with their lengths in runs olt_top-c7 and
olt_corr-c7.

========  ===========================  ========  ======================================
Chains    Registers                    Clock     Length
========  ===========================  ========  ======================================
0 to 2    the top's ``clk`` registers  clk       4,038, 4,038 and 4,036
3         the top's ``reg_clk``        reg_clk   90
          registers
4 to 19   partition m's chains 0 to 3  clk       1,883, 1,883, 1,883 and 1,881 in each
          at 4m + 4 to 4m + 7                    partition
========  ===========================  ========  ======================================

The longest chain takes 4,038 shift cycles. The scan shift simulation
(``make own-checks``) traces each chain in the ECO database, holds its
length to the scan stitcher's and shifts all 20 chains at their full
length. The registers below have no reset, so their bits are unknown until
the tester's first load, and a tester must mask them on an unload that
precedes it. Bits that capture an SRAM output are unknown until the SRAM
has been written, and must be masked on capture as well.

=======  ===================================================================  ======
Chains   Registers                                                            Bits
=======  ===================================================================  ======
3        ``u_reg_port``: ``port_wdata``, ``port_addr``, ``port_write``        45
3        ``u_register_reset``: the synchronizer's second and third stages     2
0 to 2   ``u_reg_core``: ``core_rdata``, ``read_latch``, ``write_buffer``,     185
         ``time_wdata``, 32 of the 64 bits of ``rq_wdata``,
         ``request_addr``, ``rq_index``, ``rq_space``, ``request_slice``,
         ``rq_write``, ``request_write``
0 to 2   ``u_core_reset``: the synchronizer's second and third stages         2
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
check of run olt_top-c2g passes and counts each partition with this figure.
The whole block draws 236.5 mW (sign-off of run olt_top-c2g), of which the
top's own logic, clock tree and SRAMs take about 74 mW. The partition's
clock tree share is not measured in run olt_corr-c3.

11 Known limits
===============

The whole sign-off run of run olt_top-c2g ends in SIGNOFF PASS, with 30
checks passed and the frozen, rebuilt, faults and record checks not
applicable. Among them DRC, LVS, routing, antenna, clocks, ir and power
pass, slack gives setup +0.124 ns at the slow corner and hold +0.030 ns at
the fast corner, and electrical finds no pin over a limit. The top's
``--release`` run on the same database also ends in SIGNOFF PASS (31
checks passed), as the partition's does. The items below lie outside
sign-off's checks and remain open, and the sign-off pending list gives
each with its cause.

* Flat timing reads the skew over the ``clk`` domain at 0.788 ns at the
  slow corner against 0.6 ns (0.447 ns at the fast corner). The subtrees of
  the H-tree are balanced before routing and spread once routed, and the
  202 registers behind the clock-slew buffers, which are added after the
  balance, arrive last, at 4.133 ns on average against 3.647 ns at the
  centre tap (section 6).
* The H-tree layer check fails on 7 of 9 H-tree nets. The slot nets, the
  centre net and the four risers run partly on Metal4 (up to 109 um against
  10 to 30 um allowed), where global routing put them. This is the routing
  of run olt_top-c2, which the ECO does not touch.
* Flat timing misses hold at the fast corner by 0.002 ns on
  ``smp_data[8]`` and ``smp_data[7]``. Its port budgets count from the mean
  clock arrival over both levels, 1.678 ns against 1.714 ns for the top's
  registers alone, and sign-off's own timing of the top, whose budgets count
  from the top's mean, meets the same path by 0.030 ns.
* The top's slow view differs from the top's own timing by 0.097 ns on
  ``reg_addr[2]`` (hold) and from flat timing by 0.249 ns on
  ``smp_data[15]`` (hold), and its fast view differs from flat timing by
  0.301 ns on ``scan_in[7]`` (setup), as given in section 5.3. The typical
  and fast views show hold misses of up to 0.190 ns at the sample and scan
  inputs, which no other timing confirms in size (section 5.2).

The views have limits of their own.

* The Liberty views cover mode ``func`` only.
* The top's views count their clock-tree path arcs from the bare pin
  (3.07 to 3.82 ns at the slow corner), so section 6 gives the insertion
  delay with the driver.
* The top's views rest on the partitions' views for the partition chains,
  and these figures are estimates.

Run olt_top-c2's routed database (setup -1.076 ns) and its first ECO, run
olt_top-c2e (setup -0.783 ns, 11 pins over their limits), are superseded by
run olt_top-c2g, and their causes are given in the run record of
olt_top-c2 (sections 2 and 5).
