..
   ==========================================================================
   integration.rst : notes for placing the tracker in the receiver
   ==========================================================================

============================
Chenab-OLT integration notes
============================

1 Block
=======

Chenab-OLT is delivered as one hard block, ``olt_top``, with its four
correlator partitions and eight SRAMs inside. The receiver places it
unchanged. The block is a rectangle of 4,140.48 by 2,070.24 um in IHP SG13G2,
with its supply pins on TopMetal2 and its signal pins on the west, east and
south edges. Its signals use Metal1 to TopMetal1, so the receiver's routing
over the block is limited to TopMetal2 outside the block's supply straps.

The block is routed to GDS but not signed off, so its own hand-off views
(LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC)
are not delivered yet. The partition's views, which the top reads, are
built by ``make -f flow/flow.mk corr-views-spef corr-views-routed`` from the
signed-off partition: an abstract LEF and one Liberty view per corner, each
written in a session of its own from sign-off's extraction of that corner
and from an SDC without a driving cell. The figures in this document come
from placement with ideal clocks and are estimates until the block is
signed off.

2 Pins
======

The pins are grouped by edge as listed below. Pin positions are fixed by the
block's floorplan script, so the receiver's channels can be planned from the
LEF.

=========  ===========================================  ================================
Edge       Pins                                         Placement
=========  ===========================================  ================================
West       ``smp_data``, ``smp_valid``, ``smp_epoch``   centred on the spine, Metal3
East       ``rec_data``, ``rec_valid``                  centred on the spine, Metal3
South      ``clk``, resets, register port, test port    within 300 um of the centre line
=========  ===========================================  ================================

``clk`` lies on the block's vertical centre line, on TopMetal1. The register
port's request, address, data and acknowledge pins sit within the 40 um in
the middle of the south edge, alternately on Metal2 and Metal4, 0.48 um
apart. The resets, test pins, ``reg_clk`` and the scan pins sit on
TopMetal1, 6.84 um apart, to the west and east of them. The front-end interface
drives the west pins and the science data recorder takes the east pins. The
control processor's register port and the tester's scan pins come from the
south.

3 Timing at the pins
====================

Every port delay counts from the mean arrival of the clock at the block's
port registers, not from the clock pin. The receiver adds the block's
insertion delay, given per corner in the block's Liberty view, to its own
clock tree to time the paths to and from the block. The budgets are listed
below.

================================================  ===========  ============  ============
Pins                                              Clock        Input delay   Output delay
================================================  ===========  ============  ============
``smp_*``                                         ``clk``      3.0 ns        none
``rec_*``                                         ``clk``      none          3.4 ns
register port inputs (``reg_req`` and payload)    ``reg_clk``  10 ns         none
``reg_rdata``, ``reg_ack``                        ``reg_clk``  none          10 ns
``scan_in``, ``scan_out`` (shift mode)            both         10 ns         10 ns
================================================  ===========  ============  ============

Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output
to drive 20 fF. ``clk`` and ``reg_clk`` are asynchronous to each other, and
``rst_n`` and ``reg_rst_n`` are asynchronous to both.

4 Use
=====

The register port, the sample stream and the resets must follow the
interface document. The points below are those that a receiver's firmware or
front end most often gets wrong.

- Strobes must be at least 16,384 core cycles apart, and sample epochs at
  least four cycles apart.
- A 64-bit memory word is written half 0 first and read half 0 first, because
  the block has one write buffer and one read latch for both windows.
- A register access to a slice's channel registers or SRAMs can wait up to
  12,000 core cycles after a strobe while the slice processes it. The
  processor's bus timeout must allow for it.
- A core reset cuts a record in mid-burst. The recorder must drop a burst
  that is shorter than a record or lacks the sync code 0xA7 in beat 0.
- In test mode both resets are held high and ``test_mode`` holds every
  reset path released. The register port's payload registers have no reset,
  so their scan bits must be masked on the first unload.

5 Power
=======

The block's static drop budget is 2.0% at the top and 1.0% inside each
partition, 3% per rail in all. The receiver's grid must feed the block's
TopMetal2 supply pins with a drop of its own that keeps the sum within the
receiver's budget. The drop has not yet been analysed on a routed block.
