..
   ==========================================================================
   olt_top-c8.rst : top in the second closing run of RTL r5
   ==========================================================================

==============================================================
olt_top-c8: the top again, with the reset's assertion timed
==============================================================

Run olt_top-c7's flat timing on its clock ECO's database found the reset's
assertion paths 6 ns short (olt_top-c7.rst, section 6): the flow had never
timed the paths through the registers' clear pins. Commits b5d3b43 and
8f25238 time them in the top's tree repair, the global route's repair and
the timing ECO's rounds (``flow/scripts/top_reset_arcs.tcl``), with every
path through a clear pin left out unless it ends at an SRAM input, a block
output or the D pin of the register window's read latch or write buffer,
and add those D pins to flat timing's reset items.

The run is ``make -k -j3 signoff`` (8 threads a stage) at commit 8f25238.
Its build folder took the partition's stages and sign-off from run
olt_corr-c7's build (copied, with their stamps and the partition's
digests), since the partition's layout and sign-off digests are the same:
the make made no partition stage again. The top's stages all run from
synthesis. This record is written while the run goes on.
