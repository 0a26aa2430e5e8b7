..
   ==========================================================================
   olt_top-t7.rst : trial, timing views written again on run olt_top-c3
   ==========================================================================

====================================================================
olt_top-t7: timing views written again on run olt_top-c3 (trial)
====================================================================

1 Cause
=======

The read-back of the top's timing views in the closing run olt_top-c3
(commit c050d31) failed at three points::

    FAIL  view_slack_ns   +0.097  largest difference from the level's own timing, reg_addr[2] min, tolerance 0.07
    FAIL  flat_slack_ns   +0.249  largest difference from flat timing over 9 listed port checks, smp_data[12] min
    FAIL  flat_slack_ns   +0.302  largest difference from flat timing over 48 listed port checks, scan_in[7] max

The views were taken apart path by path in sessions of two threads on the
closing run's databases, extractions and flat reports. Three faults in
``views_write.tcl`` account for the misses.

* The model was written with a zero transition at every pin. Its checks and
  clock arcs are single values, taken at the pin's transition while it is
  written. At the slow corner the SDC's ``sg13g2_buf_4`` gives ``reg_clk`` a
  0.289 ns edge, which makes the first ``reg_clk`` buffer 0.124 ns slower
  (0.115 to 0.239 ns), so the view read the hold at ``reg_addr[2]`` 0.10 ns
  optimistic.
* The port table, which stands for the level's own timing, was timed in the
  same session, where the SDC is read before the extraction. The budget's
  anchor register (``at_mean_arrival``) was then picked from arrivals
  without wire: at the slow corner ``g_head[0].u_start/value[0]`` of slice
  2, 0.199 ns later than the extracted mean, and at the fast corner
  ``u_reg_core/core_rdata[16]``, 0.256 ns earlier. Sign-off and flat timing
  anchor at the extracted mean, so the table read 0.19 ns (``smp_data[12]``
  hold, slow) and 0.26 ns (``scan_in[7]`` setup, fast) more slack than flat
  timing.
* Once ``write_timing_model`` had run, the session no longer counted the
  SDC's 0.020 pF port loads, so the table matched sign-off's own port slack
  on none of the 272 to 281 ports that sign-off lists. This hid part of the
  first miss at the top and a miss of the partition's read-back.

2 Change
========

The port table, the mean clock arrival with the drivers and each input's
transition come from a session of their own (``views_ports.tcl``), which
reads the extraction and then the committed SDC, as sign-off does. The model
session (``views_write.tcl``) keeps its order, because
``write_timing_model`` leaves the SDC's loads out of the output arcs only
when the SDC is read first, and it sets those transitions on the inputs
before the model is written (commit d808296). No single session order gave
both a right table and a right model.

3 Result
========

Both levels' views were written again with the changed scripts from run
olt_corr-c4's and olt_top-c3's databases and extractions, and read back with
the project's ``views_timing.tcl`` and ``views_check.py`` against the closing
run's flat reports. The largest differences are listed below (ns).

======  ======================  ======  ==========================  ==========================
Corner  Top view less own       After   Top view less flat          After, new partition views
        timing, as run                  timing, as run
======  ======================  ======  ==========================  ==========================
slow    +0.097                  -0.039  +0.249                      -0.024
typ     +0.066                  -0.030  not compared                not compared
fast    +0.040                  -0.020  +0.302                      +0.075
======  ======================  ======  ==========================  ==========================

The new port tables equal sign-off's own port slack on every port it lists.
The partition's read-back reads -0.013, +0.008 and -0.006 ns at slow,
typical and fast (it passed before only because of the lost loads, and with
the port session alone it fails at +0.097 ns on ``dmp_channel[0]`` setup).
The partition's ``clk`` clock-tree arcs grow by 0.09 ns at the slow corner,
and the top's own timing on the new partition views keeps its worst slack
(slow setup +0.124 ns, hold +0.134 ns, fast hold +0.031 ns). Hold into a
partition pin reads 0.409 ns slow and 0.106 ns fast, against 0.485 and
0.129 ns on the old views and 0.494 and 0.135 ns in flat timing, so the new
partition views are 0.03 to 0.08 ns pessimistic there.

4 Not run
=========

Flat timing, sign-off and the top's ECO were not run on the new partition
views, and ``make views`` was not run as a target. These come with the next
closing run. The residual +0.036 ns of ``reg_addr[2]`` is put down to the
port net's own wire, which the view holds inside its arc, from estimates
only.
