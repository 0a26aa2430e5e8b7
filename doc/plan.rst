..
   ==========================================================================
   plan.rst : Chenab-OLT specification, floorplan and clocking
   ==========================================================================

=====================================
Chenab-OLT open-loop tracker
=====================================

1 Design
========

Chenab-OLT is the 32-channel open-loop tracker of a spaceborne GNSS
radio-occultation receiver, built in IHP SG13G2 for a 133 MHz core clock. The
navigation processor loads a carrier-phase model for every channel, a
polynomial of degree seven for each one-second segment. The tracker evaluates
the models every millisecond, steers each channel's carrier and code
oscillators so that they follow the model, correlates the front end's samples
against the replica, and sends one record per channel and millisecond with
the residual phase unwrapped against the model. There is no feedback from the
correlators to the oscillators.

The block has two levels. Four copies of the hardened correlator partition
``olt_corr`` (instances ``u_corr0`` to ``u_corr3``) each run eight channels.
The top ``olt_top`` holds a west-to-east spine with the sample input, the
register interface, four control slices with their eight SRAMs, and the record
output. Partition m and slice m serve channels 8m to 8m+7.

The clocks are ``clk`` (core, 7.518 ns) and ``reg_clk`` (register port, 20 ns,
asynchronous). The modes are ``func`` and ``shift``. The ports, registers and
record format are given in the interface document. The sizing parameter
``LAGS`` (lags per channel, 3 to 6) is set in ``olt_pkg`` and is 3, the value
that brings the partition nearest its planned size (section 9).

2 Data flow and timing
======================

2.1 Sample path
---------------

A sample epoch is captured by the west port register, passes one broadcast
register in the spine and the partition's input register, and is then
processed by both engines of every partition. Engine e serves local channels
4e to 4e+3, one in each of the four cycles that follow the sample, so every
channel sees every sample. Each channel's pipeline has three stages.

========  =====================================================  =========================
Edge      Register                                               Place
========  =====================================================  =========================
0         west port register                                     spine, west column
1         broadcast register, one copy for each partition        spine, facing the partition
2         partition input register                               partition, spine edge
3+s       stage A: replica and carrier index of slot s           engine
4+s       stage B: wiped-off sample and lag signs of slot s      engine
5+s       stage C: accumulators and oscillators of slot s        channel bank
========  =====================================================  =========================

The last channel (slot 3) updates its accumulators at edge 8, exactly eight
cycles after the west port register, in all four partitions. An assertion in
``olt_top`` holds this latency. Because sample epochs are at least four cycles
apart, the slots of two samples never overlap.

Each channel's running state (oscillators, code generator, accumulators,
sample count) sits in its own register bank behind its own clock gate. The
gate opens in the channel's stage-C cycle when the channel is active, or when
the sample is a strobe. Configuration, shadow and dump registers sit outside
the gated banks, so a command is never lost.

2.2 Control path
----------------

At every strobe each channel commits its shadow set (section 3.5) and copies
its sums, carrier phase and sample count into its dump buffer. The top's time
base advances (section 3.9). Sixteen cycles after the strobe leaves the west
port register, each slice starts its processing of the strobe. For each of
its eight channels in turn it

1. requests the channel's dump over the ``cmd_`` bus and receives it on the
   ``dmp_`` bus,
2. evaluates the model for the record's millisecond, computes the residual
   phase, unwraps it, writes the history entry and queues the record,
3. evaluates the model for the next three milliseconds and writes the next
   millisecond's frequency, rate and code rate into the partition's shadow
   registers.

A slice finishes its processing within 12,000 cycles of the strobe. The
record output merges the four slices' records onto ``rec_data``.

3 Function
==========

All arithmetic below is on integers. ``x >> n`` is an arithmetic shift to the
right (rounding towards minus infinity), ``x mod 2^n`` gives a value from 0 to
2^n - 1, and ``sext_n(x)`` reads the low n bits of x as a two's complement
number. The constants are the following.

==========  ======================  ==========================================
Name        Value                   Meaning
==========  ======================  ==========================================
N           33,250                  samples in a millisecond
T           552,764,625             N(N-1)/2
CYCLES      133,000                 core cycles in a millisecond
K1          129,172                 round(2^32 / N)
K2          254,599                 round(2^48 / N^2)
C0          132,142,904             round(1.023 MHz / 33.25 MHz x 2^32)
KB_L1       10,894                  round(2^24 / 1540)
KB_L2       13,981                  round(2^24 / 1200)
C0K1        17,069,163,195,488      C0 x K1
==========  ======================  ==========================================

3.1 Samples
-----------

A channel on band L1 C/A takes I = ``sext_4(smp_data[3:0])`` and Q =
``sext_4(smp_data[7:4])``. A channel on L2C takes I = ``sext_4(smp_data[11:8])``
and Q = ``sext_4(smp_data[15:12])``.

3.2 Carrier oscillator
----------------------

The carrier oscillator has a phase P (48 bits, unsigned, 2^-48 cycle), a
frequency F (40 bits, signed, 2^-48 cycle per sample) and a rate R (16 bits,
signed, 2^-48 cycle per sample^2). Sample n of an active channel is wiped off
with P_n, and then

- P_{n+1} = (P_n + sext_40(F_n)) mod 2^48
- F_{n+1} = sext_40(F_n + R)

The carrier index is P_n[47:45]. The wipe-off table gives the quantized
cosine and sine at the centre of each eighth of a cycle.

=====  ====  ====
Index  cos   sin
=====  ====  ====
0      2     1
1      1     2
2      -1    2
3      -2    1
4      -2    -1
5      -1    -2
6      1     -2
7      2     -1
=====  ====  ====

The wiped-off sample is Iw = I cos + Q sin and Qw = Q cos - I sin.

3.3 Code generator and code oscillator
--------------------------------------

The code oscillator has a fraction f (32 bits, 2^-32 chip), a rate C (32 bits,
unsigned, 2^-32 chip per sample) and a chip count c (21 bits). The code
length L is 1,023 for L1 C/A and 1,534,500 for L2C. An L2C chip slot is a CM
slot when c is even and a CL slot when c is odd.

The replica value of a slot is +1, -1 or 0. An L1 C/A chip or an L2C CL chip
of bit value 0 gives +1 and of bit value 1 gives -1. A CM slot gives 0.

The channel keeps the replica values h1, h2 and h3 of slots c, c-1 and c-2,
and a code register whose output gives h0, the value of slot c+1.

- L1 C/A. The code register holds G1 in bits [9:0] and G2 in bits [19:10]
  (bit 0 is G1 stage 1). With taps t1 = seed[3:0] + 1 and t2 = seed[7:4] + 1,
  the chip is G1[10] xor G2[t1] xor G2[t2], where a tap beyond stage 10
  reads 0. A step shifts stage i into stage
  i+1 and feeds stage 1 with G1[3] xor G1[10], and G2[2] xor G2[3] xor G2[6]
  xor G2[8] xor G2[9] xor G2[10]. Both start at all ones.
- L2C. The code register s holds 27 bits and its output is s[0]. A step is
  s = (s >> 1) xor (0x494953C if s[0] = 1), the modular form of
  1 + x^3 + x^4 + x^5 + x^6 + x^9 + x^11 + x^13 + x^16 + x^19 + x^21 + x^24 + x^27.
  It starts at the CL initial state given as the seed. h0 is the CL chip when
  c is even (slot c+1 is a CL slot) and 0 when c is odd.

Sample n uses f_n, c_n and h. Its half-chip bit is b = f_n[31]. Afterwards
f_{n+1} = (f_n + C) mod 2^32, and when the sum carries the code advances:

1. h3 = h2, h2 = h1, h1 = h0,
2. the code register changes if slot c+1 is not a CM slot: on L1 C/A in
   every advance, on L2C only when c is even. When c = L - 2 it is reloaded with its
   start value (all ones, or the seed), otherwise it steps,
3. c = (c + 1) mod L.

A code load sets f, c and the code register from the load registers and sets
h1, h2 and h3 to 0.

3.4 Correlation
---------------

Lag l (0 to LAGS-1) is delayed by (l - 1)/2 chip, so lag 1 is the prompt. Its
replica is h[1 - o] with o = (b + 1 - l) >> 1. For LAGS = 3 the lags use h1
or h0, h1, and h2 or h1, for b = 0 and b = 1 in turn. A fourth lag would
use h2.

The channel accumulates, for every lag, SI_l += v_l Iw and SQ_l += v_l Qw,
where v_l is the lag's replica value. The sums are 22-bit two's complement
and wrap. The sample count S counts the samples accumulated and saturates at
131,071.

3.5 Strobe, commit and dump
---------------------------

The strobe sample is the first sample of the new millisecond. In its stage-C
cycle the channel does the following, in this order.

1. The dump buffer takes the sums SI, SQ and the count S as they were before
   the strobe sample, or zero if the channel was not active.
2. If the shadow set is ready, the channel commits it. F = freq x 2^8,
   R = rate, C = code_rate, the active and band bits follow ``control``, the
   seed is taken if a code load is requested, P = phase_load x 2^16 if a
   carrier load is requested, and a code load is done if requested. The
   ready bit is cleared. If the set is not ready, nothing changes.
3. The dump buffer takes P[47:16], F[39:8] and R as they now stand, or zero
   if the channel is not active after the commit, and the active bit from
   before the commit. A channel that has just been started therefore returns
   its loaded phase and its first rates.
4. If the channel is active after the commit, the strobe sample is wiped off
   and correlated with the committed state, the sums restart with its
   contribution and S = 1. P, F, f, c and h then step as for any sample.

The shadow set is ready once ``control`` has been written since the last
commit. A command that arrives in the commit cycle is kept for the next one.

3.6 Model evaluation
--------------------

A segment is eight coefficients a_0 to a_7 (64 bits each, signed) and a start
millisecond S (24 bits). It covers millisecond t when
tau = (t - S) mod 2^24 is less than 1,000. The model phase, in 2^-32 cycle,
is evaluated by Horner's rule:

- m = a_7
- for i = 6 down to 0: m = sext_64(a_i + ((m x tau) >> 10))

M(t) is the result for the segment that covers t. When no committed segment
of the channel covers t, M(t) is undefined and the point is uncovered.

3.7 Steering
------------

In its processing of a strobe that brought the time base to k, a slice
computes for each active or starting channel the shadow set that governs
millisecond k+1. M0, M1 and M2 are M(k), M(k+1) and M(k+2). P, Fd and Rd are
the carrier phase, committed frequency and committed rate from the dump.

1. Predicted phase at the next strobe, in 2^-48 cycle:
   Ph = (P x 2^16 + N x Fd x 2^8 + T x Rd) mod 2^48. For a starting channel
   Ph = phase_load x 2^16, with phase_load = M1 mod 2^32.
2. Phase error: E = sext_48(M1 x 2^16 - Ph).
3. Rate: D2 = sat_40(sext_64(M2 - 2 M1 + M0)),
   rate = sat_16((D2 x K2) >> 32).
4. Frequency: DF = sat_47(((M2 - M1) x 2^16 - T x rate + E) >> 8),
   freq = sat_32((DF x K1) >> 32).
5. Code rate: DS = floor(cycles / 4) - S_dump, or 0 for a starting channel
   and when the dump's active bit is clear,
   KB = KB_L1 or KB_L2 by band,
   code_rate = (C0 + ((freq x KB) >> 32) + ((DS x C0K1) >> 32)) mod 2^32.

``sat_n`` clamps to the range of an n-bit two's complement number. ``cycles``
is the number of core cycles between the last two strobes (section 3.9). The
DS term restores the code phase that a gap in the samples left behind. It
acts from the millisecond after next, so the millisecond that follows a gap
still runs with the code and carrier phase that the gap cost. After a gap of
more than about one chip of samples the prompt of that millisecond is lost,
and its record, which carries no flag, can move the unwrapped phase by half a
cycle (L1 C/A) or a whole cycle (L2C) for good. The processor should discard
that record as well as the flagged one.

If M0, M1 or M2 of an active channel is uncovered, the slice writes nothing
for the channel, sets ``aim_underrun`` in its record, and the channel keeps
running on its last frequency and rate. A late segment is therefore taken at
the first strobe after its commit. An armed channel whose start is due but
whose points are uncovered stays armed, and its record does not set
``aim_underrun``.

3.8 Channel control
-------------------

A channel is idle, armed, active or stopping (``STATE`` 0 to 3). ``COMMAND``
start arms an idle channel, stop makes any channel stopping, and load code
phase loads the code state of an active channel at the next strobe. Each
processing of a strobe acts on the state as listed below.

=========  ============================================================================
State      Slice action in the processing of a strobe that brought the time base to k
=========  ============================================================================
idle       none; records are idle records
armed      if (k + 1 - START_EPOCH) mod 2^24 is less than 2^23 and M0, M1 and M2 are
           covered: write the shadow set with active, carrier load and code load,
           and go to active. The channel correlates from the next strobe on
active     write the shadow set (section 3.7) with active, and a code load if requested
stopping   write ``control`` with active clear, release the slots (section 4.2) and
           go to idle
=========  ============================================================================

The bits of ``COMMAND`` act independently. A stop puts the channel in
stopping from every state, idle and armed included, until the next
processing returns it to idle, and it wins over a start or load-code command
written with it. A start is ignored unless the channel is idle, so also while
it is stopping, and a load-code command is ignored unless the channel is
active. A load-code command is kept through an aim underrun and dropped by a
stop. The processor changes the band of an armed or active channel only
together with a code load for the new band (the start's own, or a load-code
command). The band used for the records, for KB and for the L1 C/A fold is
the one in ``CFG`` at the time of the processing.

The code load registers and the seed are forwarded to the partition's shadow
registers as they are written. They take effect only with a start or a load
code command.

3.9 Time base
-------------

The time base t is a 32-bit count of milliseconds. ``cycles`` counts core
cycles between two strobes at the west port register and saturates at
2^20 - 1, so one strobe advances the time base by at most 8. At a strobe the time
base becomes the value written to ``TIME`` if a write is pending, and
otherwise advances by max(1, (cycles + 66,500) div 133,000). A missing strobe
therefore advances it by two, and an early strobe by one.

The first strobe after a core reset does not advance the time base (a pending
write still applies), sends no records and steers no channel from a dump. An
armed channel that is due is started at it.

3.10 Residual phase
-------------------

The residual phase of a prompt (SI_1, SQ_1) is computed by a vectoring
CORDIC. With x = SI_1, y = SQ_1 and z = 0:

- if x < 0: x = -x, y = -y, z = 2^19
- for i = 0 to 15, with A_i = round(atan(2^-i) / (2 pi) x 2^20):
  if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A_i,
  else x, y, z = x - (y >> i), y + (x >> i), z - A_i
- r = sext_16((z + 8) >> 4)

A_0 to A_15 are 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
326, 163, 81, 41, 20, 10 and 5. r is in 2^-16 cycle.

3.11 Unwrapping and history
---------------------------

A record describes millisecond t_old, the one that the strobe ended. Its
model phase is Mr = (M(t_old) >> 16) mod 2^32, or the channel's previous
record's model phase Mp if t_old is uncovered. Phases are 16.16 cycles modulo
2^32.

1. Prediction: Up = START_PHASE for a record with the first-record flag, and
   otherwise Up = (U_prev + Mr - Mp) mod 2^32, where U_prev is bits [31:0] of
   the channel's history entry of the slice's newest millisecond.
2. Difference: d = sext_16(Mr + r - Up).
3. L1 C/A only: if d >= 0x4000, d = d - 0x8000 and the data bit is 1. If
   d < -0x4000, d = d + 0x8000 and the data bit is 1. Otherwise it is 0.
4. U = (Up + d) mod 2^32.

The slice writes the entry {sat_16(SI_1 >> 5), sat_16(SQ_1 >> 5), U} to
history address {channel[2:0], t_old[4:0]}, sets Mp = Mr, and sends the
record. After all eight channels the slice's newest millisecond becomes
t_old.

A record is active when the active bit of the channel's dump is set, whatever
the slice's channel state. An inactive record writes no history and leaves
Mp unchanged. The first-record flag is set when a processing makes an armed
channel active (section 3.8) and cleared only by the first active record
after that.

4 Memories
==========

4.1 SRAMs
---------

Each slice owns two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros behind the
``olt_sram`` wrapper, with BIST inputs inactive, ``A_DLY`` at 1 and all mask
bits set. The read data is registered beside the macro.

==========  ==============================================  ==================================
SRAM        Address                                         Word
==========  ==============================================  ==================================
model m     {channel[2:0], slot[1:0], coefficient[2:0]}     coefficient a_i, 64 bits
history m   {channel[2:0], millisecond[4:0]}                [63:48] I, [47:32] Q, [31:0] U
==========  ==============================================  ==================================

Neither SRAM is reset. A register access to a slice's SRAMs or channel
registers waits while that slice processes a strobe, at most 12,000 cycles.

4.2 Segments
------------

Each channel has four slots. ``SEG_COMMIT`` marks a slot committed with its
start millisecond. A commit releases every other committed slot of the
channel whose segment overlaps the new one, that is whose start lies less
than 1,000 ms from the new start either way (modulo 2^24). A committed slot
is released in the processing of the strobe that brings the time base to
S + 1,002 or later (within 2^23), after that processing's evaluations. A stop
releases all four slots in the processing that returns the channel to idle,
after that processing's evaluations.

A segment is on time when it is committed before the strobe of millisecond
S - 2, because the processing of that strobe first needs M(S). The processor
loads coefficients only into released slots.

5 Resets and modes
==================

5.1 Resets
----------

Each clock domain has its own reset. Its pin (``rst_n`` or ``reg_rst_n``) is
asynchronous and may be asserted at any time for any width. It is caught by a
flip-flop of the domain with an asynchronous clear, followed by a two-stage
synchronizer, so the domain's reset is both asserted and released at edges
of the domain's own clock. The partitions take the synchronized core reset.
Every register of a domain that has a reset, the partitions' included, clears
on a clock edge, so the SRAM pins, ``rec_valid``, ``rec_data``, ``reg_ack``
and ``reg_rdata`` change only at clock edges. The edges at which each reset
is asserted and released are given in the integration notes (section 7).
The effects of each reset are listed below.

==============  ========================================================================
Reset           Effect
==============  ========================================================================
``rst_n``       Clears the partitions, slices, time base, record output and the core
                side of the register port. Samples are ignored, no record is sent and
                no request is acknowledged. The SRAMs keep their contents, and no word
                can change but one being written at the edge at which the reset is
                asserted. A burst in flight is cut.
``reg_rst_n``   Clears the register side. ``reg_ack`` is low and no request is taken.
                On release, no transfer starts before the core's busy level is low.
==============  ========================================================================

A transfer cut by either reset may or may not take effect. The register side's
payload registers and the core's read-data register have no reset, so a
transfer that the core has taken completes with its own address and data.

5.2 Modes
---------

The two modes differ in the test inputs and clock periods, as listed below.

=========  ============  ===============  ===================  =============================
Mode       ``scan_en``   ``test_mode``    Clocks               Resets
=========  ============  ===============  ===================  =============================
``func``   0             0                7.518 ns and 20 ns   functional
``shift``  1             1                40 ns both           held high, paths released
=========  ============  ===============  ===================  =============================

In ``shift`` every clock gate passes the clock and every reset path is held
released by ``test_mode``. Scan is full scan, with four chains in each
partition and four at the top (interface document, section 6).

6 Floorplan
===========

6.1 Outline
-----------

The block is a rectangle of 4,140.48 by 2,070.24 um (2:1). The core margin
is 10.08 um on the west and east edges, 11.34 um on the south edge and
13.92 um on the north edge, where the core ends on a whole row. The
partitions fill the four corners of the core, and the spine lies between the
partition rows.

The outline is derived as follows.

1. The partition's core holds its placed cells at 58%: 654,900 um2 / 0.58 =
   1,129,000 um2.
2. The partition's width W sets the die's width (2 W + 40.32 um of channel +
   2 x 10.08 um) and, at 2:1, its height. The spine's height is what the two
   partition rows leave.
3. The spine must hold the two SRAM rows with their keep-outs (300.24 um of
   height over 3,297.92 um of width) and the top's placed cells at about 45%
   of its rows, with room for the clock tree and hold buffers.
4. W = 2,040.00 um with 148 rows gives a partition of 2,040.00 by 567.00 um
   (57.7%), a spine 910.98 um high and 2.77 mm2 of spine rows, of which the
   top's cells use 43.2%.

The sizes that result are listed below.

==========================  ========================  ===========================
Item                        Size (um)                 Place (um)
==========================  ========================  ===========================
Die                         4,140.48 x 2,070.24       2:1
Partition die               2,040.00 x 567.00         four corners of the core
Partition core              2,030.40 x 559.44         margins 4.80 and 3.78
Central channel             40.32                     x = 2,050.08 to 2,090.40
Spine                       4,120.32 x 910.98         y = 578.34 to 1,489.32
West and east columns       195.52 wide               spine ends
Central column              431.36 wide               between the SRAM pairs
==========================  ========================  ===========================

The planned outline of 3,420 by 1,710 um cannot hold this RTL. The RTL is
frozen at commit c04b488, and with it the outline: a die of 4,140.48 by
2,070.24 um (2:1) and partitions of 2,040.00 by 567.00 um, which their placed
cells fill to 57.7% (58% planned). After freeze an RTL change needs a reason
from a report, a review or a failing test, and the outline is derived again
only if such a change moves the RTL's size.

6.2 Partitions
--------------

``u_corr1`` (SW) and ``u_corr3`` (SE) are placed in R0 at the core's south
edge. ``u_corr0`` (NW) and ``u_corr2`` (NE) are mirrored (MX) at its north
edge, so that every partition has its pins on its spine edge. Rows are cut
10 um around each partition. The central channel's rows below the spine are
blocked as well, because cells placed there closed the channel to the south
pins' nets, so the trunk's first buffer sits where the channel enters the
spine.

All 110 pins of the partition lie on its north edge in R0, on Metal2 at a
pitch of 2.40 um. ``clk`` takes the partition's centre line, with the test
port, samples and commands to the west (65 pins, 156.0 um) and the dump return
and scan outputs to the east (44 pins, 105.6 um). The mirrored copies present
the same order to their slice.

6.3 Spine and SRAMs
-------------------

The spine is laid out in bands from north to south, as listed below.

=====================  ==========================  ===============================
Band                   y range (um)                Contents
=====================  ==========================  ===============================
North strip            1,184.16 to 1,479.32        northern slices, broadcast
North SRAM row         1,045.38 to 1,164.16        4 SRAMs in MX
Centre gap             1,022.70 to 1,045.38        H-tree on Metal5, no rows
South SRAM row         903.92 to 1,022.70          4 SRAMs in R0
South strip            588.34 to 883.92            southern slices, broadcast
=====================  ==========================  ===============================

Each slice's SRAMs sit on either side of a 60 um slot centred on its
partition's centre line (x = 1,030.08 um west and 3,110.40 um east). The
model SRAM is placed outward and the history SRAM toward the central column,
so that the register window reaches both kinds alike at every slice. The
north row is mirrored so that its pins face the north strip, and the rows sit
back to back across the 22.68 um centre gap.

The SRAM keep-outs are the following.

=======================  =========  =============================================
Edge                     Keep-out   Made by
=======================  =========  =============================================
Pin edge                 20 um      10 um of cut rows and 10 um of hard blockage
Side edges               10 um      cut rows
Back edge                10 um      cut rows (the centre gap has no rows)
Slot                     60 um      40 um of rows between the side keep-outs
=======================  =========  =============================================

6.4 Block pins
--------------

Samples (18 pins) enter on the west edge and records (33 pins) leave on the
east edge, on Metal3 at a pitch of 2.52 um, centred on the spine. The other
125 pins lie on the south edge within 300 um of the die's centre line
(x = 2,070.24 um), in three groups:

* ``clk`` on the TopMetal1 track nearest the centre line, at the foot of the
  H-tree's trunk;
* the register port's 79 request, address, data and acknowledge pins in the
  mouth of the central channel, 1.2 um in from the partitions, alternately
  on Metal2 and Metal4 (0.48 um apart, 0.96 um on each layer), rising
  straight up the channel, whose rows are blocked;
* the resets, test pins, ``reg_clk`` and the 40 scan pins on TopMetal1,
  three tracks (6.84 um) apart and clear of the grid's TopMetal1 pairs,
  outward from the channel: chains 0, 1 and 4 to 11 to the west, 2, 3 and
  12 to 19 to the east, each rising over a southern partition on its own
  track.

The global router closes the highest routing layer over any macro that
blocks the layer below it, so with TopMetal1 as the highest layer it gave
TopMetal1 no capacity over the partitions. The top's router therefore takes
TopMetal2 into its range with no capacity of its own, which leaves
TopMetal1 open over the partitions, and signals still end on TopMetal1.
Over a partition the router counts about one free TopMetal1 track in each
7.2 um gcell beside the grid's stripes, and TopMetal1 keeps no reserve. In
run olt_top-r1 all 124 pins sat on TopMetal1 two tracks apart, more than
that capacity holds, and the router sent their routes sideways along the
core's 11 um south margin into the channel's mouth and, for some, around
the south-west partition (140 edges over, nets of up to 4.6 mm). With the
groups above the global route has no overflow (run olt_top-r2).

7 Clock
=======

7.1 Distribution
----------------

``clk`` enters at the centre of the south edge. A scripted H-tree carries it
up the central channel to a centre node in the spine's central column, then
west and east along the spine's centre line to a node in each SRAM slot, and
from each slot node north and south to the tap of the partition in front of
it. Horizontal segments run on Metal5 and vertical ones on TopMetal1. The
tree is rebuilt by script from the placed top, so it follows any change of
the floorplan.

The spine's registers hang on ordinary subtrees: the west and east halves
from their slot nodes and the central column from the centre node. A path
between a spine register and a partition port register therefore shares the
tree down to the slot node. The subtrees are balanced to the partitions'
inner latency. The SRAM clock pins get their own leaf, 0.10 ns early at
the script's global route, and their read data is registered in the slice
beside the macro. The lead helps the SRAM read paths and costs the paths
into the SRAM, and it is counted in the skew, so it is kept to what the read
paths need (the worst of them had 0.11 ns to spare at 0.41 ns of lead in
run olt_top-r2).

The spine's clock gates hang from a gate node of their own beside each
register tap, because the tree builder does not balance a gated subtree
against plain registers. The balance is built in three steps at the slow
corner. Every gated subtree is first brought to the latest of them by
buffers in front of its gate. The register target is then the partitions'
mean register arrival (their tap arrival plus the mean of the clock-tree
path that the partition's view gives), or the latest gated subtree where
that comes later, in which case the four taps are delayed alike by buffers
in front of the partitions' ``clk`` pins. Last, each subtree root is delayed
to the target, the centre of the partitions' register window (the midpoint
of their earliest and latest sink), and the SRAM leaves to 0.10 ns before
it. These steps run on placement estimates. The script then routes the
whole top globally, estimates parasitics from that route and corrects the
subtrees' delay chains in up to three rounds of incremental routing, so the
balance rests on routed wire and not on the placement estimate.

7.2 Targets
-----------

The clock targets of the specification are listed below. They hold at the
slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast
corner.

===================================================  ================
Item                                                 Target
===================================================  ================
spread of the four partition tap arrivals            at most 100 ps
insertion delay, port to any register or SRAM pin    at most 4.6 ns
skew over the ``clk`` domain, both levels            at most 0.6 ns
setup uncertainty                                    225 ps
hold uncertainty                                     50 ps
===================================================  ================

7.3 Hold
--------

Hold is the main timing risk in two places. Between spine registers and
partition port registers the paths are short, and under 5% OCV their
non-common latency costs about 0.2 ns at the fast corner on top of the 50 ps
uncertainty. At the SRAM inputs the macro's hold is about 0.85 ns at the slow
corner and 0.35 ns at the fast one. The early SRAM leaf, the placement of the
port registers and hold buffers on the top side cover both. Hold buffers
must stay under 8% of the cell area at each level.

7.4 H-tree geometry
-------------------

The H-tree's geometry follows from the floorplan, as listed below for the
closing floorplan.

==========  ===============================================  ===========
Segment     From and to                                      Length (um)
==========  ===============================================  ===========
Trunk       ``clk`` pin at (2,070.24, 0), up the central     1,050
            channel, then in the central column at
            x = 2,054.40 to the centre node at y = 1,033.83
Spine       centre node to the slot nodes at x = 1,016.16    1,038 and
            and 3,104.16, along y = 1,033.83                 1,050
Branches    slot node to a buffer 6 um from each             456 each
            partition's ``clk`` pin, at y = 578.34 (south)
            and 1,489.32 (north)
==========  ===============================================  ===========

Vertical segments run on TopMetal1 and horizontal ones on Metal5, in the
centre gap between the SRAM rows. The top grid's TopMetal1 stripes come in
pairs, VSS and VDD 6.4 um apart, and no TopMetal1 track between the two
stripes of a pair keeps its spacing to both. Each column of the tree (the
central column and the two slots) is therefore placed on the x nearest its
target (the ``clk`` pin or the partitions' ``clk`` pins) at which the node
buffers and a TopMetal1 wire keep 8.5 um from every stripe, or on the
clearest x of its rows where none does (the west slot, 7.0 um). The spine's
two halves then differ by 12 um of Metal5, a few picoseconds.

Each branch is a net of its own, from a riser buffer beside the slot node to
a buffer in the slot's column 6 um from the partition's ``clk`` pin, because
a branch that ended on the partition pin would count as a leaf net and take
signal layers. After global routing, the tree's nine nets (``clk``, trunk,
centre, the two slot nets and the four risers) are routed again on Metal5
and TopMetal1 alone, then routed in detail alone, with Metal2 to Metal4
blocked except over their pins. Once every net is routed in detail, these
wires replace the router's own wires of the nine nets as fixed wiring, and
an incremental detailed route moves the nets in their way. The detailed
router then cannot move the tree to other layers, as it did when it routed
it with the signal nets; with the fixed wires in place before the full
route, that route did not converge. The antenna repair after that route
can take a fixed tree wire out, so the pre-route's wire is put back on any
tree net left without one before the next route, and the flow fails if a
tree net's wire then differs from the pre-route's.
The clock report lists each H-tree net's wire by layer for the layer check.
The four branches are matched by construction, and the spine's registers
hang on subtrees from the slot nodes (west and east halves) and the centre
node (central column).

8 Power
=======

The top grid uses Metal5, TopMetal1 and TopMetal2, with the block's supply
pins on TopMetal2. Over the SRAMs, Metal5 stripes cross the macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). A partition's grid is
Metal1 rails, Metal4 stripes and Metal5 stripes, with its supply pins on
Metal5, which the top's TopMetal1 stripes reach.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The partition may drop 1.0% and the top 2.0%.

Partition signals are routed on Metal1 to Metal4. Top signals may use Metal1
to TopMetal1 and cross the partitions only on TopMetal1.

The static drop of 3% per rail is shared as 1.0% (12 mV at 1.2 V) inside a
partition and 2.0% (24 mV) at the top. The grids are listed below.

===========  ==========  ==========  ==========  ===================================
Level        Layer       Width (um)  Pitch (um)  Use
===========  ==========  ==========  ==========  ===================================
Partition    Metal1      0.44        3.78        cell rails
Partition    Metal4      2.00        40.32       vertical stripes
Partition    Metal5      2.00        37.80       horizontal stripes, supply pins
Top          Metal1      0.44        3.78        spine cell rails
Top          Metal5      2.00        15.12       SRAM straps over VDD!, VDDARRAY!, VSS!
Top          TopMetal1   3.20        60.48       vertical, over partitions and SRAMs
Top          TopMetal2   3.20        60.48       horizontal, supply pins
===========  ==========  ==========  ==========  ===================================

TopMetal1 reaches each partition's Metal5 stripes and the SRAM straps through
TopVia1 wherever they cross. The drop has not been analyzed, because no run
has reached routing.

9 Size
======

``LAGS`` was chosen at the first synthesis, as the value that brings the
partition nearest its planned 16,000 cells. The partition's synthesized size
for each value is listed below (Yosys with the slow-corner library, before
scan and placement buffers, commit 742ab56).

======  ========  ==========  ===========
LAGS    Cells     Flip-flops  Area (um2)
======  ========  ==========  ===========
3       18,273    7,202       480,307
4       20,184    7,934       530,989
5       22,223    8,682       583,369
6       23,959    9,414       633,711
======  ========  ==========  ===========

Even at ``LAGS`` = 3 the partition is above its plan, because the registers
that the function needs set a floor. Each channel keeps about 900 bits:
its running oscillators, code generator, sums and count (about 380), its
shadow set with the code loads (about 220) and its dump buffer (about 250),
and the partition has eight channels. The sizes in the flow's own synthesis
are listed below (commit 74f831e, without buffers).

==============  ========  ========  ==========
Level           Planned   Cells     Flip-flops
==============  ========  ========  ==========
``olt_corr``    24,800    23,243    7,550
``olt_top``     60,000    55,297    11,603
==============  ========  ========  ==========

The planned sizes were first 16,000 cells for the partition and 13,000 for
the top. They were set again at RTL freeze from this synthesis, because the
registers that the function needs set a floor at both levels. The plan now
takes the sizes of sign-off's own synthesis, about 24,800 cells for the
partition and 60,000 for the top (24,815 and 60,124 cells in the sign-off
runs olt_corr-e1 and olt_top-e2). The top's own logic is dominated by the
four slices, about 13,000 cells each. A slice keeps about 1,560 bits of
channel state (start phase and epoch, the previous model phase, flags and
four segment slots of a valid bit and a 24-bit start for each of its eight
channels) and a datapath for 64-bit model evaluation, the 82-bit steering
sums, the CORDIC and the records, so the top is planned at about 60,000
cells. Three reworks of the slice's control did not bring it lower.

Every flip-flop except the five first stages of the top's synchronizers is
replaced by its scan twin, which adds 14.5 um2 to each
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``). Placement then adds buffers
for the kit's fanout limit of 8. The areas that the floorplan is sized from
are listed below.

=========================  ============  ============
Area (um2)                 ``olt_corr``  ``olt_top``
=========================  ============  ============
Floorplan, no buffers      515,400       956,800
After the scan swap        624,700       1,125,200
Placed                     654,900       1,198,100
=========================  ============  ============

10 Port budgets
===============

10.1 Reference
--------------

Every port budget is the outside leg of a path, counted from the mean clock
arrival at the level's own registers (SRAM and partition clock pins left
out). The budgets stand in the SDC of each level and mode, and sign-off
holds the top's to the specification. The level keeps the period less the
uncertainty and the budget: 7.293 ns less the budget for a ``clk`` port in
mode ``func``.

The spine's subtrees are balanced to the partitions' register window, so a
register in the spine and a register in any partition lie close to the one
reference, whatever their distance from the clock pin. The legs of each
budget below add up to it, with the skew between a register and the mean
taken as 0.3 ns. The measured slack is given beside each budget. The partition's
own slack comes from its views of run olt_corr-e1 (sign-off's extraction,
5% OCV, drivers and loads of the SDC). Flat slack comes from flat timing of
run olt_top-e2 with run olt_corr-e1, which lists only its worst paths, so a
group that it does not list has at least the slack of the listed ones.

10.2 Partition
--------------

One set of budgets serves all four instances. The northern instances are
mirrored, so their pin window faces the north strip exactly as the southern
ones face the south strip, and every broadcast, command and dump register
of the top sits in the strip facing the window that it serves. No instance
is therefore farther from its top registers than another. The legs of each
budget are listed below, at the slow corner.

===================  ======  ======  ==============================================================
Port                 Max ns  Min ns  Legs of the top
===================  ======  ======  ==============================================================
``smp_*``            3.0     0.3     the broadcast register's clock to output and at most 400 um of
                                     strip route (1.1), the register up to 0.3 after the mean, and
                                     OCV on the clock below the slot node (0.27), which leaves 1.33
                                     in hand. The top's hold buffers keep its leg at least 0.3 ns,
                                     which covers the input register's hold, the 50 ps uncertainty
                                     and OCV at the fast corner
``cmd_*``            3.0     0.3     as for ``smp_*``, launched by the slice's command register
``rst_n``            3.0     0.3     the core reset synchronizer in the central column with about
                                     1 mm of buffered route to the farthest window (1.7), 0.3 of
                                     skew and 0.27 of OCV, which leaves 0.73 in hand
``dmp_*``            5.0     0.0     less 0.3 of skew and 0.27 of OCV, 4.43 ns carry the word up to
                                     400 um to the slice's dump register. The top pays the hold
                                     with its own buffers
``scan_in*`` func    5.0     0.0     a quarter period at the south pins (1.88) and up to 3 ns of
                                     TopMetal1 route to the window
``scan_out*`` func   5.0     0.0     as for ``scan_in*``
``scan_in*`` shift   13.0    0.0     the tester's 10 ns and up to 3 ns of route
``scan_out*`` shift  13.0    0.0     as for ``scan_in*``
===================  ======  ======  ==============================================================

The OCV figure is 5% of the roughly 2.7 ns of clock below the slot node on
the launch side and on the capture side. The partition keeps 4.29 ns for
its inputs and 2.29 ns for its outputs in mode ``func``, and 26.8 ns for the
scan ports in mode ``shift``.

The slack measured against these budgets in mode ``func`` is listed below.
Setup and recovery are given at the slow corner and hold and removal at
both. The flat column is the slack of the whole path across the partition
edge.

=============  ============  ==========  ==========  ==========================================
Port           Setup, slow   Hold, slow  Hold, fast  Flat across the edge
=============  ============  ==========  ==========  ==========================================
``smp_*``      +2.585        +0.573      +0.372      at least +0.390 setup, +0.084 hold
``cmd_*``      +3.148        +0.393      +0.298      hold +0.344 slow and +0.084 fast
                                                     (``cmd_channel[1]`` of ``u_corr2``)
``rst_n``      +0.140        +1.573      +0.747      not listed
``dmp_*``      +1.081        +0.396      +0.124      setup +0.390 slow (``dmp_channel[1]`` of
                                                     ``u_corr0`` to slice 0)
``scan_in*``   +0.825        +0.318      +0.089      at least +0.390 setup, +0.084 hold
``scan_out*``  +0.839        +0.696      +0.221      setup +4.202 fast (``scan_out[5]``)
=============  ============  ==========  ==========  ==========================================

In mode ``shift`` flat timing of run olt_top-e2 gives +26.348 ns of setup
across the partition edges at the slow corner, on the partitions' scan
outputs.

10.3 Top
--------

The top's budgets are the specification's. Each port register sits beside
its pins (the west port register in the west column, the record output in
the east column, the register interface in the central column with the
register port's pins in the mouth of the central channel), so the top's
share of each path is a register, a pin buffer and a short route. The
scan chains of the partitions are the exception, with up to 3 ns of route
between the south pins and the partitions' windows, which their own budgets
include.

====================================  ======  ======  ========  ==============================================
Port                                  Max ns  Min ns  Clock     Reason
====================================  ======  ======  ========  ==============================================
``smp_*``                             3.0     0.0     ``clk``   the front-end interface's output timing
``rec_*``                             3.4     0.0     ``clk``   the recorder's input timing
``reg_req``, ``reg_write``,           10.0    0.0     reg_clk   the control processor's bus, half of the
``reg_addr``, ``reg_wdata``                                     20 ns period
``reg_rdata``, ``reg_ack``            10.0    0.0     reg_clk   as for the register port's inputs
``scan_in``, ``scan_out``, func       1.88    0.0     ``clk``   a quarter period, chains 0 to 2 and 4 to 19
``scan_in[3]``, ``scan_out[3]``,      5.0     0.0     reg_clk   a quarter period of ``reg_clk``
func
``scan_in``, ``scan_out``, shift      10.0    0.0     both      the tester's timing at 25 MHz
====================================  ======  ======  ========  ==============================================

The slack measured against these budgets in mode ``func`` is listed below,
from the top's views of run olt_top-e2 (sign-off's extraction, the
partitions by their views) and from flat timing of the same run.

======================  ===========  ==========  ===========  ==========  ==============================
Port                    Setup, slow  Hold, slow  Setup, fast  Hold, fast  Flat
======================  ===========  ==========  ===========  ==========  ==============================
``smp_*``               +1.268       +0.593      +3.233       +0.191      not listed
``rec_*``               +0.877       +0.996      +2.889       +0.301      setup +2.850 fast
register port inputs    +6.228       +0.530      +8.468       +0.172      setup +6.191 slow
                                                                          (``reg_req``)
register port outputs   +8.283       +0.672      +9.242       +0.221      setup +8.190 slow
                                                                          (``reg_rdata[26]``)
top chains 0 to 2       +2.222       +0.289      +4.262       +0.068      hold +0.047 fast
                                                                          (``scan_in[2]``)
top chain 3             +13.488      +0.438      +14.319      +0.128      hold +0.460 slow, +0.136
                                                                          fast
partition chains        +2.146       +0.671      +4.271       +0.264      setup +4.202 fast
                                                                          (``scan_out[5]``)
======================  ===========  ==========  ===========  ==========  ==============================

The smallest hold slack at a top pin is +0.068 ns at the fast corner, on the
scan input of chain 2 (flat +0.047 ns). Flat timing reads the top's port
paths up to 0.09 ns tighter than the top's own session of the same netlist
and extraction, and the partition chains up to 0.14 ns tighter, which the
read-back of the views allows for (Chenab-OLT integration notes, section 5).

11 Verification
===============

The bit-exact reference model (``model/olt_model.py``) defines every record
and register value. The self-checking top-level testbench replays stimulus
and expected results that the model writes, compares every record and
register read, and measures the throughput figures from the records. Its
runs, timing rules and case files are given in the verification document.
The partition is tested where it stands, in all four instances, by the top's
bench.
