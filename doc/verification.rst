..
   ==========================================================================
   verification.rst : top-level testbench, runs and case files
   ==========================================================================

==============================
Chenab-OLT verification
==============================

1 Cases
=======

The top-level testbench ``tb/olt_tb.sv`` replays, for each run, a sample
program, a register program and the records that the reference model
expects. ``tests/gen_cases.py`` builds all three from scenarios, drives
``model/olt_model.py`` with exactly the stimulus the bench applies, and writes
them to ``tests/cases/<run>/``. It reads ``LAGS`` from ``rtl/olt_pkg.sv``, so
the cases must be written again whenever ``LAGS`` or the model changes::

    python3 tests/gen_cases.py              # every run
    python3 tests/gen_cases.py segments     # one run

The generator is deterministic. It also checks that each scenario does what
it is meant to (for example that the late segment raises ``aim_underrun`` once,
or that every L1 C/A channel on a signal shows the data-bit edge), and stops
with an error otherwise.

The samples come from one shared table of 33,250 sample epochs
(``tests/cases/samples.hex``), replayed cyclically. It holds four GPS L1 C/A
and two L2C signals with whole-kilohertz Doppler, so that the carrier repeats
every millisecond, plus Gaussian noise, quantized to 4 bits between -7 and 7.

A second table (``tests/cases/coherent.hex``) has the same length and the same
L2 nibbles, but its L1 C/A nibbles carry PRN 24 at zero Doppler and without
noise, with code phase 0 at entry 0. I and Q are both 7 for a chip of 0 and
-8 for a chip of 1. An L1 C/A channel that is aligned to this code and holds
its carrier index gains 21 or 24 per sample in one prompt sum, so the sum
passes 2^20 in about 47,000 samples and the history entry saturates.

2 Runs
======

The bench is selected with ``+test=<run>`` and takes the core clock period
from ``+period_ns``. The register clock runs at 20.0 ns, asynchronous to the
core clock. The runs are listed below with their length in core cycles.
Together they run 1,277,746 cycles, about 31 s of Verilator time on the full
design.

=============== ======================================================================  =======
Run             Content                                                                 Cycles
=============== ======================================================================  =======
``workload``    32 channels (L1 C/A and L2C) tracking at one sample every four cycles,  321,519
                two nominal milliseconds, an L1 C/A data-bit edge. Prints
                ``records_per_ms``, ``samples_lost`` and ``cycles``
``reset_core``  held request across a short core reset, core reset in mid-record,       171,324
                core reset during a read waiting for a slice, requests during a long
                core reset, an access in the first cycle after each reset, half-1
                model accesses held across core resets of 4 to 24 cycles and cut by
                one, core resets of 1 to 3 cycles in mid-millisecond and at a strobe
                with a restart after them (section 3.4)
``reset_reg``   register reset cutting a model-memory write that waits for a busy       71,396
                slice, cuts of a read and of a global write, reset at rest, an
                access in the first cycle after each reset
``strobes``     1,250 empty sample slots in one millisecond, whose deficit term sets    293,541
                bit 19 of the next code rate (channel 4 among others), a missing
                strobe, an early strobe at the minimum spacing, channels started
                later by epoch and by command, sample phase shifted by 1, 2, 3 and
                0 cycles after the strobes, four channels (2, 15, 21, 30) whose
                frequency rate is near the 16-bit limit, seven channels started on
                the coherent table at the missing strobe whose saturated history
                entries are read back
``segments``    on-time, late, missing, overlapping and twice-committed segments        193,068
                across a boundary, a stop, the release of expired slots, command
                precedence, L2C and L1 C/A code wraps, code loads at L-2 and L-1,
                ``CODE_SEED`` rewritten without a load on a running L1 C/A channel
                and on an L2C channel ahead of its CL wrap, idle channels with slots
                started 2^23 + 1002 ms (kept) and 2^23 + 1001 ms (released) before
                the next processing, a stop that releases an idle channel's slot,
                code writes raised in the slot of the strobe that commits a code
                load (section 3.3), ``COMMAND`` = 5 and 7 on running channels, and
                stops before a run's first active record (section 3.5)
``history``     history wrap, an entry latched across the slice's write,                122,076
                ``HIST_NEWEST``, a time-base jump
``memories``    walking-one and walking-zero addresses and data in all eight SRAMs      104,822
                through both windows, every channel register with a pattern and its
                complement, unmapped and read-only addresses, reads of ``COMMAND``
                and ``SEG_COMMIT`` in every slice followed by ``STATE`` of every
                channel, a model write in each slice followed by a read of the
                history entry of the same index
=============== ======================================================================  =======

Every run compares every record and every register read with the model, has
a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. It also fails on
any of the design's own simulation checks, which are listed below.

========================  ========================  ===========================================================
Check                     Module                    Fails when
========================  ========================  ===========================================================
``sample_latency``        ``olt_corr``              the last slot of a sample has not updated its accumulators
                                                    by edge 8, unless a core reset came in between
``sample_spacing``        ``olt_corr``              two samples reach a partition less than four cycles apart
``broadcast_depth``       ``olt_sample_broadcast``  a broadcast copy is not one stage behind the west port
                                                    register
SRAM inputs               ``olt_sram``              the macro's enable, write, address or write data change
                                                    between ``clk`` edges
record port               ``olt_record_out``        ``rec_valid`` or ``rec_data`` changes between ``clk`` edges
register port             ``olt_reg_port``          ``reg_ack`` or ``reg_rdata`` changes between ``reg_clk``
                                                    edges
========================  ========================  ===========================================================

The last three fail when a register that drives an SRAM pin or an output
changes between clock edges, as a reset asserted at any phase of the clock
would make it do, inside the hold window of the macro or of the receiver. A
zero-delay simulation cannot show the stray write or the garbled beat that
such a change would cause.

The assertions are off from power-up until three edges of each clock have
passed with both reset ports low (the bench's ``power_up`` block), and on
again at a falling ``clk`` edge, while the resets still disable them. Each
domain's reset asserts at the second edge of its clock, so until then every
register holds what it powered up with. In sign-off's gate-level runs of
the top, which start every flip-flop at a random or all-ones value, the
partitions' ``sample_spacing`` otherwise failed at the second ``clk`` edge
on 12 of 14 runs (run olt_top-c7): the top's broadcast registers, not yet
reset, drove the partitions' sample input at random while their reset was
still high from power-up. The procedural checks of the bench and of the
SRAM, record and register port wrappers stay on from the start.

3 Timing rules
==============

3.1 Drive and sample points
---------------------------

Every input is driven by a nonblocking assignment at the falling edge of the
clock that it is timed to, and every output is sampled at a falling edge, half
a period away from the rising edge at which the design acts. The order in
which a simulator runs the processes of one time step can therefore change
neither what the design takes nor what the bench reads, in RTL or in a netlist
whose clock passes through buffers and gates. The points are listed below.

===================  ================================================  ===========  =============================
Interface            Signals                                           Clock        Point
===================  ================================================  ===========  =============================
sample input         ``smp_data``, ``smp_valid``, ``smp_epoch``        ``clk``      driven at the falling edge
core reset           ``rst_n``                                         ``clk``      asserted and released at the
                                                                                    falling edge
record output        ``rec_data``, ``rec_valid``                       ``clk``      sampled at every falling edge
register requests    ``reg_req``, ``reg_write``, ``reg_addr``,         ``reg_clk``  driven at the falling edge
                     ``reg_wdata``
register reset       ``reg_rst_n``                                     ``reg_clk``  asserted and released at the
                                                                                    falling edge
register answers     ``reg_ack``, ``reg_rdata``                        ``reg_clk``  sampled at every falling edge
===================  ================================================  ===========  =============================

A request rises at the falling edge after the previous ``reg_ack`` was seen
low, or at the edge that releases ``reg_rst_n``, and falls at the edge where
``reg_ack`` is first seen high, which is also where read data is taken. Every
wait is for a level, with a limit, so an added cycle anywhere in the
handshake only moves the acknowledge. While a read is requested
``reg_wdata`` carries all ones, so that a read taken for a write would change
the register that it reaches. Between requests the payload carries noise.

3.2 Register batches
--------------------

The model processes a strobe at once, while a slice needs up to 12,000 cycles.
A register batch therefore starts at least 13,000 cycles after a strobe and
must have finished 300 cycles before the next one, which the bench checks. The
exceptions are batches that test the wait for a slice itself, which start
right after a strobe or with it and may take the full 12,000 cycles. An access
must be acknowledged within 64 ``reg_clk`` cycles, not counting time in core
reset, or within 12,000 core cycles more when it may wait for a slice.

Records are matched by their header (channel and millisecond) among those
expected from the strobes sent so far, so their order within a millisecond is
free. By each strobe every record of the previous one must have arrived. A
reset during a slice's processing makes that strobe's records optional, and a
burst shorter than a record is accepted only if a core reset came during it.
Control runs space their strobes 16,500 cycles apart (count and gap flags are
then set) and start the channels 4 ms or less before the event by writing
``TIME`` and the code phase registers.

3.3 Code writes at a strobe
---------------------------

A code register write is forwarded to the partition's shadow registers, and a
write that reached a partition in the cycles after a strobe could miss or join
that strobe's commit (review row S7). A slice therefore takes no register
request from the strobe at the west port register to the end of its
processing. The directed case in run ``segments`` starts a batch in the slot
of the strobe that commits a code load of channel 14 (partition 1), so its
first request rises no earlier than the strobe sample and the core takes it
after the strobe has reached the west port register. Its steps are listed
below.

=====  ========================================================  ====================================
Step   Stimulus                                                  Expected
=====  ========================================================  ====================================
1      ``CODE_FRAC``, ``CODE_COUNT`` (chip 6,000),               no effect until the load
       ``CODE_STATE`` and ``COMMAND`` load, in a quiet window
2      strobe, whose processing writes ``control`` with the      shadow set ready with the load
       load
3      strobe with a batch in its slot: ``CODE_COUNT`` (chip     the writes wait for slice 1's
       6,700), ``CODE_STATE`` and ``CODE_FRAC``                  processing, and the commit at this
                                                                 strobe loads chip 6,000
4      two further strobes, ``STATE`` of channels 14, 10 and     records of partition 1 as the model
       13                                                        gives them
=====  ========================================================  ====================================

The records of step 4 carry the code phase loaded in step 3, and those of
channels 8 to 15 the rates that slice 1 wrote while the first write waited.
The expected results hold for any latency of the register path, because the
request cannot reach the core before the strobe. With the present latencies
the forwarded write would reach the partition 11 cycles after the strobe even
without the hold, past the commit of every slot, so the case does not fail
when the hold alone is removed (tried on a copy of the RTL). A request that
reaches the core a few cycles before the strobe may be taken by the slice on
either side of it, with either outcome allowed. The ports do not show which,
so no run places one there.

3.4 Core resets and the register window
---------------------------------------

A core reset clears the core side of the register port but not the window's
write buffer and read latch, so a half-1 access that the core serves again
after the reset acts on the same word (interface document, sections 4.2 and
4.4). A core reset of any width must also leave the sample path's checks
quiet. Run ``reset_core`` holds the cases below. Each short reset is
followed by register reads, the first of them raised in the first
``reg_clk`` cycle after the reset.

========================  ==================================================  ==========================================
Case                      Stimulus                                            Expected
========================  ==================================================  ==========================================
held half-1 write         half 0 of a model word in each slice written, then  both halves read back as written
                          the half-1 write held high while ``rst_n`` is low
                          for 4, 11, 17 or 24 cycles and for 40 ``reg_clk``
                          cycles after, so that the core serves it again
held half-1 read          half 0 read, then the half-1 read held high across  ``reg_rdata`` holds bits [63:32] of the
                          the same resets                                     word from the acknowledge to the release
cut half-1 read           half 0 read, then ``rst_n`` low for 4 to 24 cycles  bits [63:32] of the word
                          from 0, 5, 9 or 10 ``reg_clk`` cycles after the
                          half-1 request rises
reset in mid-millisecond  ``rst_n`` low for 1 cycle from 13,600 cycles after  no check fires, and ``TIME``, ``STATUS``
                          a strobe and for 3 cycles from 14,002, with         and ``STATE`` read 0
                          samples every four cycles and channel 13 tracking
reset at a strobe         ``rst_n`` low for 2 cycles from 4 cycles after the  no check fires. Channel 2, configured
                          strobe sample is driven, while it is in the         after the reset, starts at the next strobe
                          partitions' pipelines                               and sends its first active record, with
                                                                              the first flag, two strobes later
reset after the restart   ``rst_n`` low for 2 cycles from 13,500 cycles       no check fires, and the registers read 0
                          after the strobe of that record
========================  ==================================================  ==========================================

With the present latencies, the cut half-1 read at 0 and 5 cycles is reset
before the core takes it, at 9 cycles in the edge at which the core serves
it, so that it is served again, and at 10 cycles after its acknowledge has
left the core. A ``rst_n`` of 1 or 2 cycles that clears a sample in the
partitions' pipelines is the case that ``sample_latency`` must allow for.

The cases leave some gaps. A cut half-1 read is tried at four delays, and
none of them resets the core between the core's acknowledge and the
register side's capture of it. The held half-1 read passes on the RTL
before the mend as well, because ``reg_rdata`` holds through the reset
and the second service never reaches the port. Only the resets of 1 and 2
cycles fire the earlier ``sample_latency`` when ``rst_n`` changes at the
falling edge, and the reset at a strobe is tried at one offset only.

3.5 Channel commands and the first record
-----------------------------------------

Run ``segments`` starts channels 8, 9, 27 and 28 at its first strobe with
the others, and sends them the commands below (plan, sections 3.8 and 3.11).
The ``START_PHASE`` of channels 27 and 28 lies 0x2345 cycles from the
model's phase, so that a first record predicted from history instead of
``START_PHASE`` cannot pass.

=======  ==================================================  ==============================================
Channel  Stimulus                                            Expected
=======  ==================================================  ==============================================
8        ``CODE_SEED``, ``CODE_FRAC``, ``CODE_COUNT`` (slot  the code phase is loaded at the strobe after
         40,001), ``CODE_STATE`` and ``COMMAND`` = 5 in its  the next processing, and the records from the
         first correlated millisecond                        one after carry its lag sums
9        ``COMMAND`` = 7 in its second correlated            stopped at the next processing, with inactive
         millisecond                                         records from the strobe after its commit
27       ``COMMAND`` = 2 in its first correlated             its next record is active, with the first flag
         millisecond                                         and Up = ``START_PHASE``
28       ``COMMAND`` = 2 between the processing that starts  its only active record has the first flag and
         it and the next strobe                              Up = ``START_PHASE``
=======  ==================================================  ==============================================

Channel 9's case passes on the RTL before the mend as well, since stop
already won over start and load. No run stops a channel before its first
active record and starts it again at once.

4 Case files
============

Every file holds one hexadecimal word per line. The first word of each run's
files is its length in words, and ``stimulus.hex`` gives the watchdog limit in
core cycles as its second word. Stimulus words carry a code in bits [31:28]
and a count in bits [27:0], as listed below.

====  ==========  ==================================================================
Code  Name        Action
====  ==========  ==================================================================
1     SAMPLES     n sample slots of four cycles from the table
2     STROBE      one slot whose sample has ``smp_epoch`` set
3     GAPS        n slots without a sample
4     IDLE        n cycles without a sample
5     FLIP        bit 0 inverts the L1 C/A nibbles from now on
6     BATCH       starts the next register batch
7     QUIET       fails if a batch is still running
8     SETTLE      holds the samples until the batch ends (only before the first strobe)
9     FIGURES     prints the throughput figures at the end
A     TABLE       sets the table position
B     SOURCE      bit 0 takes the samples from the coherent table from now on
F     END         waits for the batch and the records, then ends the run
====  ==========  ==================================================================

Register words carry a code in bits [31:24], flags in bits [23:12] (bit 23
allows the wait for a slice) and an address in bits [11:0], followed by the
data words below.

====  ==============  =================================  ====================================================
Code  Name            Following words                    Action
====  ==============  =================================  ====================================================
01    WRITE           data                               four-phase write
02    READ            expected                           four-phase read
03    READ_EITHER     first, second                      read that may return either value
04    READ_SAME       first, second                      read that must follow the last READ_EITHER's choice
05    CORE_RESET      delay and length                   ``rst_n`` low for length cycles; flag bit 12 waits for
                                                         the middle of a record, bit 13 returns at once, bit 14
                                                         lowers ``rst_n`` delay cycles after the last strobe
06    HOLD_WRITE      data, hold and length              write held high across a short core reset
07    CUT_WRITE       data, length and delay             write cut by ``reg_rst_n`` after delay cycles
08    CUT_READ        length and delay                   read cut by ``reg_rst_n`` after delay cycles
09    REG_RESET       length                             ``reg_rst_n`` low for length cycles
0A    HOLD_READ       expected, hold and length          read held high across a short core reset, whose data
                                                         must hold until ``reg_req`` falls
0B    READ_RESET      before, after, length and delay    read with a core reset while it waits
0F    END_BATCH                                          ends the batch
====  ==============  =================================  ====================================================

``records.hex`` holds, for each record, a word with the strobe number in bits
[23:0] and bit 24 set where the record may be missing, followed by the
record's ``4 + 2*LAGS`` beats.

5 Coverage
==========

Line and branch coverage is measured over all seven runs together by the
sign-off command's ``coverage`` check (``make coverage``), at the top and at
the partition, whose module instances count once. Both arms of every ``if``
and ``?:`` and every case item count as branches. No exclusion is used. The
figures of the present RTL, with the slices' own SRAM and read-data registers
(review rows S12 and S13), are listed below.

==========  ===================  ===================  ======
Level       Lines                Branches             Target
==========  ===================  ===================  ======
olt_top     1,361 of 1,372       580 of 590           90%
            (99.2%)              (98.3%)
olt_corr    292 of 294 (99.3%)   120 of 121 (99.2%)   90%
==========  ===================  ===================  ======

The points that no run reaches are listed below with the reason.

===========================================  ==============================================
Point                                        Reason
===========================================  ==============================================
``olt_engine`` line 499                      the sample count saturates only after 131,071
                                             samples without a strobe, about 4 ms at one
                                             sample every four cycles
``olt_slice_sequencer`` lines 446, 449       the steering sum exceeds the step's range only
                                             for a model far outside an orbit's dynamics
``olt_slice_sequencer`` lines 767, 768       a time-base start while the slice is not
                                             taking a strobe's processing
``olt_slice_sequencer`` lines 838, 1292,     case defaults that no legal state or address
1413                                         reaches
``olt_timebase`` line 39                     the cycle counter at its maximum, a gap of
                                             2^20 cycles without a strobe
===========================================  ==============================================

Coverage is part of ``make test`` from RTL freeze on.

6 Mutants
=========

The sign-off command's ``mutants`` check draws 30 mutants over all modules
and 20 more in control logic at each level, and runs the seven runs on each.
The partition's mutants are run where it stands, in the top's bench. A
survivor is answered by a run that fails on it or, where no stimulus at the
block's ports can tell it from the design, by the reason that it cannot. On
the present RTL the benches catch 26 of 30 and 18 of 20 mutants at the top,
and 26 of 30 and 18 of 20 at the partition, against 26 of 30 and 14 of 20
required. The mutants that the earlier bench left at either level, and the
answer to each, are listed below.

======  ========================================  ==========================================  =====================================================
Level   Place                                     Change                                      Answer
======  ========================================  ==========================================  =====================================================
top     ``olt_slice_sequencer``, ``channel_now``  ``register_write`` inverted in the          run ``memories``: reads of ``COMMAND`` and
                                                  ``COMMAND`` condition                       ``SEG_COMMIT`` in every slice with all ones on
                                                                                              ``reg_wdata``, then ``STATE`` of every channel
top     ``olt_slice_sequencer``, ``cmd_data``     case item ``REQUEST`` inverted              none can fail. The other states' items come later
                                                                                              in the priority chain, so the item acts only in
                                                                                              states that send no command. In ``IDLE`` it loads
                                                                                              the data that ``REQUEST`` would load, from the
                                                                                              request held by the core, and ``REQUEST`` keeps it
top     ``olt_slice_sequencer``,                  case item ``DECIDE`` inverted               none can fail. The flag is used only in
        ``aim_underrun``                                                                      ``RECORD_WRITE``, and the mutant computes it in the
                                                                                              state before from the same channel state and
                                                                                              coverage, which nothing changes after ``DECIDE``
top     ``olt_channel``, ``dump_sums``            no reset                                    none can fail. The dump buffer is loaded at every
                                                                                              strobe before the slice's processing of that
                                                                                              strobe requests it, and nothing reads it between
                                                                                              a reset and the first strobe
top     ``olt_engine``, ``frac_step_high``        ``b_active`` stuck at 1                     none can fail. An idle channel's bank is clocked
                                                                                              only at strobes, where its code fraction then
                                                                                              steps. The fraction is used only after a start, and
                                                                                              every start commits a code load (plan, section 3.8)
top     ``olt_sram``, ``read_pending``            the read data register also loads on        none can fail. During a write the macro's output
                                                  writes                                      holds its last read, which the register already
                                                                                              holds. After a core reset it differs from the
                                                                                              cleared register, but every user takes the read
                                                                                              data only after a read of its own
top     ``olt_timebase``, ``advance_next``        the advance of 8 becomes 12                 no run reaches it. It needs a strobe gap of 997,499
                                                                                              cycles or more, about 19 s of Verilator time (the
                                                                                              whole bench's budget is 40 s)
corr    ``olt_engine``, ``a_select``,             no reset                                    none can fail. Each register takes its input in
        ``b_valid``, ``b_rate``,                                                              every cycle from registers that the reset clears,
        ``b_code_rate``, ``olt_corr``,                                                        and the clock runs for at least two edges while
        ``in_valid``                                                                          the partition's synchronized reset is asserted
corr    ``olt_engine``, ``count_next``            ``count[2]`` stuck at 0 in ``&count``,      no run reaches it. It needs 131,072 samples without
                                                  so the count wraps                          a strobe, 524,288 cycles or about 10 s of Verilator
                                                                                              time
======  ========================================  ==========================================  =====================================================

The new tests were tried on bad inputs, changes made by hand in copies of
the RTL and of the generator outside the repository. Where a run failed, the
cases from before the change passed on the same copy. The results are listed
below.

==============  ============================================================  ====================================================
Test            Bad input                                                     Result
==============  ============================================================  ====================================================
``memories``    the ``COMMAND`` condition of ``channel_now`` with             ``read of channel 18 offset 8: got 00000003,
                ``register_write`` inverted, in slice 2                       expected 00000000``
``segments``    slice 1's commands take their data from a code write that     ``record channel 10 millisecond 50885, flags and
                waits for its processing                                      count: got 00000000, expected 014a101d``, and
                                                                              channels 13 and 14
``segments``    the slice's strobe hold removed                               passes (section 3.3)
generator       the three code writes of ``segments`` made before the         ``channel 14 count 6954 after the load in the
                commit strobe                                                 window``
==============  ============================================================  ====================================================

The simulation checks of section 2 and the cases of sections 3.4 and 3.5
were run on copies of the RTL with the bad inputs below, and the model's
self-tests on a copy of the model. The results are listed below.

================  ==============================================  ==============================================================
Test              Bad input                                       Result
================  ==============================================  ==============================================================
half-1 accesses   the window's write buffer and read latch        ``reset_core``: ``read of model word 0aa half 0: got 00000000,
                  cleared by the core reset                       expected a372db8f`` for every held word, and ``read of model
                                                                  word 0aa half 1: got 00000000, expected 64be8049 or 64be8049``
                                                                  for every cut half-1 read
short resets      ``sample_latency`` without its allowance for a  ``reset_core``: ``Assertion failed in
                  reset, and the core reset asserted as           olt_tb.dut.u_corr0.sample_latency`` 3 cycles after the 1-cycle
                  ``rst_n`` falls                                 reset. With the resets before them made 4 cycles long, each
                                                                  2-cycle reset fires it too, and the 3-cycle reset does not
channel 8         ``COMMAND`` decoded as stop, else start, else   ``segments``: ``record channel 8 millisecond 50879, lag 0 I:
                  load                                            got fffffb42, expected fffffb71`` and every later lag sum
channels 27, 28   the first flag cleared in the processing that   ``segments``: ``record channel 27 millisecond 50877, flags and
                  stops the channel, before its record            count: got 010a101d, expected 010e101d``, its unwrapped phase,
                                                                  and the same for channel 28
SRAM inputs       the core reset asserted as ``rst_n`` falls      ``reset_core``: ``olt_tb.dut.u_slice1.u_model_sram: SRAM
                                                                  inputs changed at 586404, between clock edges``, at the first
                                                                  core reset
record port       as above, with the record port check alone      ``reset_core``: ``olt_tb.dut.u_record_out: record port changed
                                                                  at 284097702, between clock edges``, at the core reset in
                                                                  mid-record
register port     the register reset asserted as ``reg_rst_n``    ``reset_reg``: ``olt_tb.dut.u_reg_port: register port changed
                  falls                                           at 494541300, between reg_clk edges``
model self-tests  the model's ``COMMAND`` chain, a first flag     ``test_command_bits``, ``test_first_flag_after_early_stop``
                  cleared by a stop, and a window latch and       and ``test_window_across_core_reset`` fail, 17 of 20 pass
                  buffer cleared by a core reset
================  ==============================================  ==============================================================

7 Flat timing
=============

Sign-off times each level alone, and at the top the partition is its
Liberty view. Paths across a partition edge, the clock's insertion delay
through both levels and the skew over the whole ``clk`` domain are therefore
judged by a script of the project's own. ``scripts/flat_timing.sh`` links the
top and its four copies of ``olt_corr`` into one flat netlist, reads each
level's extracted parasitics into it, and times it in one OpenROAD session
for each corner and mode.

7.1 Inputs
----------

Each level's netlist and SPEF are the ones that sign-off exported and
extracted from the same layout. The flow's ``6_final.v`` cannot stand in,
because it leaves out the antenna diodes that the SPEF names, and a run on it
stops. The inputs and
the make variables that point elsewhere are listed below.

===================  ================================================  ========================
Input                Default                                           Variable
===================  ================================================  ========================
Top netlist          ``build/signoff/olt_top/layout/final.v``          ``FLAT_TOP_NETLIST``
Partition netlist    ``build/signoff/olt_corr/layout/final.v``         ``FLAT_CORR_NETLIST``
Top SPEF             ``build/signoff/olt_top/parasitics/``             ``FLAT_TOP_PARASITICS``
Partition SPEF       ``build/signoff/olt_corr/parasitics/``            ``FLAT_CORR_PARASITICS``
Constraints          ``constraints/olt_top_func.sdc`` and ``_shift``
Output folder        ``build/flat``                                    ``FLAT_OUT``
===================  ================================================  ========================

An ECO variant of the partition is timed by pointing ``FLAT_CORR_SIGNOFF``
at its own sign-off folder, which sets both partition inputs.

The corners are the following. The kit has no SRAM view at -40 C, so the
fast corner uses the SRAM's -55 C view.

======  ===============  ==================================  ======================================
Corner  Cells            SRAM (run-time copy)                SPEF
======  ===============  ==================================  ======================================
slow    1.08 V, 125 C    ``..._slow_1p08V_125C.lib``         ``slow_1p08V_125C.spef`` (max RC)
fast    1.32 V, -40 C    ``..._fast_1p32V_m55C.lib``         ``fast_1p32V_m40C.spef`` (min RC)
======  ===============  ==================================  ======================================

7.2 Method
----------

The netlists are linked flat. Each partition's SPEF is copied once for
every instance, with the instance name in front of every name, and the nets
that cross a partition edge are joined into one SPEF from the top's net and
the partition's port net, meeting at the partition pin. Coupling capacitance
goes to ground, as ``read_spef`` does by default. The joined file is read
last. Note that ``read_spef -path`` under a hierarchical link cannot serve
here, because OpenROAD then keys every net that enters a partition on the
top's module net, which no SPEF name reaches, and those nets are timed
without wire.

Every name in the SPEF files must be found in the netlists, and after the
parasitics are read every driver that drives a load must be annotated. A
single miss of either kind stops the run. The top's SDC of the
mode is then read after ``set ::clock_tree_built 1``, with every clock
propagated. Its port budgets count from the mean arrival over all ``clk``
registers, which here includes the partitions' registers, while the top's own
sign-off run averages over the top's registers alone.

7.3 Items
---------

Each item prints one line with its figure and target. The items are listed
below. Arrivals are late arrivals of the rising edge with the 5% derates.

=============================  ======  ======  ==========  ===================================================
Item                           Corner  Mode    Target      Figure
=============================  ======  ======  ==========  ===================================================
``setup_wns_ns``               slow    both    >= 0        worst setup slack
``hold_wns_ns``                both    both    >= 0        worst hold slack
``boundary_setup_ns``          slow    both    >= 0        worst setup slack through a partition pin
``boundary_hold_ns``           both    both    >= 0        worst hold slack through a partition pin
``tap_spread_ns``              both    func    <= 0.100    spread of the arrivals at the cells that each
                                                           partition's ``clk`` pin drives
``insertion_olt_top_ns``       both    func    <= 4.6      latest arrival at a top register or SRAM clock pin
``insertion_olt_corr_ns``      both    func    <= 4.6      latest arrival at a partition register
``clock_skew_ns``              both    func    <= 0.6      spread of the arrivals over every ``clk`` sink of
                                                           both levels, SRAM clock pins included
``hold_share_olt_top_pct``     both    func    < 8         area of the ``hold*`` cells over the level's
``hold_share_olt_corr_pct``                                standard-cell area, without SRAMs and fill
``reset_setup_ns``             slow    func    >= 0        worst setup slack of the paths through a
                                                           register's clear pin to an SRAM input, to
                                                           ``rec_*``, ``reg_ack`` or ``reg_rdata``, or to
                                                           the D pin of the read latch or write buffer
``reset_hold_ns``              both    func    >= 0        worst hold slack of the same paths
=============================  ======  ======  ==========  ===================================================

Clock gates pass the clock on and are not counted as sinks. The SRAM clock
pins are clocked up to 0.5 ns early on purpose, so the run also gives the
spread without them and each SRAM pin's lead on the mean register arrival
(``clock.rpt``). OpenSTA's ``report_clock_skew`` figure is printed beside
the items but not judged, because it adds the derates and the uncertainty
between launch and capture.

The reset items time the clear arcs, which the STA leaves out by default
and sign-off does not time. Each domain's reset is asserted from its
synchronizer's last stage at a clock edge, so a register's clear must
reach the SRAM pins and the outputs after the hold window of that edge and
before the setup window of the next. The register window's read latch and
write buffer have no reset and keep their contents through a core reset
(interface document, section 4.4), so their D pins are ends as well. The
run stops with exit 2 if it finds no clear pin, fewer than 40 ends, other
than 64 read latch and write buffer D pins, or no such path.

Paths through a clear pin to any other register, clock gate or partition
input are not judged: the domain's registers, partitions included, are in
reset at the next edge, so what they would take is not kept. This leaves
the top's other registers without a reset unjudged at the edge after a
reset asserts: the slices' sequencer data registers, the register core's
request payload and read data, the register port's payload, the sample
broadcast's copies and the timebase's pending value, 863 flip-flops in the
netlist of run olt_top-c7. Whether each of them is written again before
it is read after a reset was not checked.

The top's flow times the same paths in its tree repair, its global
route's repair and the timing ECO's rounds (``top_reset_arcs.tcl``): with
the clear arcs on, every path through a clear pin is left out by
exceptions unless it ends at one of the ends above. Before this, the
placement repair's fanout buffering had strung the reset net through up
to ten single-strength buffers, which met recovery only: the clock ECO's
database of run olt_top-c7 read ``reset_setup_ns`` -5.997 ns (flat timing
on the flow's own extraction, an estimate), and its routed top -4.952 ns on
sign-off's. Run olt_top-c8, laid out with the paths timed, read +0.152 ns
(setup, slow) and +0.650 ns (hold, fast).

7.4 Running
-----------

The runs are started from the repository root::

    make -f flow/flat.mk flat-timing          # both corners, both modes
    make -f flow/flat.mk flat-timing-bad      # the failing cases

Each session writes ``build/flat/<corner>/<mode>/`` with ``summary.txt``,
the worst paths (``setup.rpt``, ``hold.rpt``, ``boundary_setup.rpt``,
``boundary_hold.rpt``), the clock arrivals (``clock.rpt``), the worst
setup and hold slack of each port budget's group (``budgets.txt``: the
partitions' ports by the paths through their pins, the top's by the paths
from or to them; not judged, since the slack items judge every path), the
parasitic annotation and the joined SPEF. ``build/flat/<corner>/summary.txt`` joins
both modes. With three threads a session took about 3 minutes on 70,600 top
cells and four partitions of 31,900 cells each, so both corners and modes
take about 13 minutes. The exit codes are listed below.

====  ========================================================================
Exit  Meaning
====  ========================================================================
0     every item passes
1     an item misses its target
2     a session could not run: a missing or empty input, a SPEF name that
      the netlists lack, an unannotated net, a partition pin without its port
      net, a budget group that names no pin, or a crash
3     development run on estimated top parasitics, which never passes
====  ========================================================================

Before the top is routed, ``FLAT_PLACED`` can name a placed top database.
Its netlist and parasitics estimated from placement then stand in for the
routed top, and every line is marked ``ESTIMATE``.

7.5 Failing cases
-----------------

``flat-timing-bad`` runs the slow corner in functional mode on five bad
inputs from ``tests/cases/flat_timing/`` and checks each result line.

==========================  ================================================  ================================
Case                        Input                                             Expected
==========================  ================================================  ================================
missing partition SPEF      the partition SPEF folder points at the case      exit 2, ``FAIL  inputs``
                            folder, which holds none
sparse partition SPEF       ``sparse_nets.awk`` keeps the partition SPEF's    exit 2, ``FAIL  parasitics``
                            port nets and every tenth inner net
impossible skew             ``impossible_skew.tcl`` sets a 1 ps skew target   exit 1, ``FAIL  clock_skew_ns``
unknown budget group        ``unknown_budget_group.tcl`` adds a group of      exit 2, ``FAIL  budgets``
                            partition pins named ``nothing_*``
reset margin                ``reset_margin.tcl`` asks 10 ns of slack of the   exit 1, ``FAIL  reset_setup_ns``
                            reset's paths through the clear pins
==========================  ================================================  ================================
