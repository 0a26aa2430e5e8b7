..
   ==========================================================================
   olt_corr-p3.rst : partition with the project's placement repair
   ==========================================================================

============================================
olt_corr-p3: partition, own placement repair
============================================

The placed partition of run p2 was repaired by ``place_repair.tcl``. The
first setup repair ended as the flow's had, and strung the same chains::

    final |  5 | 284 | 149 | 0 | 37 | +0.3% |   -0.376 |  -2.8 |  -112.9 |  832
    place_repair: 94 rebuffers in chains

The first attempt removed the 94 links with ``remove_buffers``. Their names
carry escaped brackets (``g_engine\[1\].u_engine/rebuffer17426``), some did
not match, and the command then stripped every buffer of the block. The
second repair started from there and was stopped::

    670* | 0 | 67 | 149 | 137 | 54 | +0.2% |  -9.418 | -1228.3 | -69325.8 | 13630

The script now bypasses each link by hand in the database, reconnecting the
link's loads to its input net, and deletes it. The second repair, without
buffering, then ended at::

    final |  7 | 136 | 149 | 0 | 63 | +0.1% |   -0.243 |  -1.0 |    -7.0 |   84
    worst slack max -0.31
    tns max -11.29
    Design area 702396 um^2 58% utilization.

The five worst endpoints are bit 273 of the banks of channels 0 to 3, all at
-0.31 ns. Their path starts at ``g_engine[0].u_engine/b_slot[1]``, selects
the slot's bank and passes a ripple carry of about 40 ``nand2`` stages, 47
cells in all, to ``g_channel[0].u_channel/bank[273]``. The 48-bit phase
update is the limit of this RTL at placement.

The table below compares the two repairs.

================  ==============  ==============
Figure            p2 (flow)       p3 (own)
================  ==============  ==============
WNS, slow         -1.34 ns        -0.31 ns
TNS, slow         -140.70 ns      -11.29 ns
Failing ends      832             84
Cell area         702,325 um2     702,396 um2
================  ==============  ==============

Not checked: hold, which waits for the clock tree, and routing congestion
beyond the placer's own estimate.
