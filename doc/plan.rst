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
DS term restores the code phase that a gap in the samples left behind.

If M0, M1 or M2 is uncovered, the slice writes nothing for the channel, sets
``aim_underrun`` in its record, and the channel keeps running on its last
frequency and rate. A late segment is therefore taken at the first strobe
after its commit.

3.8 Channel control
-------------------

A channel is idle, armed or active. ``COMMAND`` start arms it, stop returns it
to idle at the next strobe and releases all of its segments, and load code
phase loads its code state at the next strobe while it runs.

=========  ============================================================================
State      Slice action in the processing of a strobe that brought the time base to k
=========  ============================================================================
idle       none; records are idle records
armed      if START_EPOCH <= k + 1 (modulo 2^24) and M0, M1 and M2 are covered: write
           the shadow set with active, carrier load and code load, and go to active.
           The channel correlates from the next strobe on
active     write the shadow set (section 3.7) with active, and a code load if requested
stopping   write ``control`` with active clear and go to idle
=========  ============================================================================

A start is ignored unless the channel is idle. A stop acts in every state,
and wins when start and stop are written together. A stop on an armed
channel returns it to idle in the next processing. A load-code command acts
only on an active channel. It is kept through an aim underrun and dropped by
a stop. An armed channel whose start is due but whose points are not covered
stays armed. The band used for the records, for KB and for the L1 C/A fold is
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
write still applies), sends no records and starts no steering from a dump.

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

1. Prediction: Up = START_PHASE for the first record after a start, and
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
Mp unchanged. The first-record flag is set by a start and cleared by the
first active record after it.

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
releases all four slots.

A segment is on time when it is committed before the strobe of millisecond
S - 2, because the processing of that strobe first needs M(S). The processor
loads coefficients only into released slots.

5 Resets and modes
==================

5.1 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer of its own domain. The partitions take the
synchronized core reset. The effects of each reset are listed below.

==============  ========================================================================
Reset           Effect
==============  ========================================================================
``rst_n``       Clears the partitions, slices, time base, record output and the core
                side of the register port. Samples are ignored, no record is sent and
                no request is acknowledged. SRAM contents are kept. A burst in flight
                is cut.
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
