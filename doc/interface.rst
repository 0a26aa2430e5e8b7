..
   ==========================================================================
   interface.rst : ports, registers, records and protocols
   ==========================================================================

=========================
Chenab-OLT interface
=========================

Chenab-OLT is seen by the receiver through four interfaces: the sample input
on the west edge, the record output on the east edge, the register port and
the test port on the south edge. This document gives every signal, register
and word format needed to verify the block from its ports. The numeric
definitions that the values follow are in the plan (sections 3 and 4).

1 Ports
=======

1.1 Top level
-------------

The ports of ``olt_top`` are listed below. Directions are seen from the block.

===============  ====  =====  =====  ====================================================
Port             Dir   Width  Edge   Function
===============  ====  =====  =====  ====================================================
``clk``          in    1      south  core clock, 133 MHz (7.518 ns)
``rst_n``        in    1      south  core reset, asserted low, asynchronous
``smp_data``     in    16     west   sample epoch {L2 Q, L2 I, L1 Q, L1 I}, 4 bits each
``smp_valid``    in    1      west   ``smp_data`` holds a sample epoch
``smp_epoch``    in    1      west   the sample is the first of a millisecond
``rec_data``     out   32     east   record beat
``rec_valid``    out   1      east   ``rec_data`` holds a beat
``reg_clk``      in    1      south  register clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``    in    1      south  register-domain reset, asserted low, asynchronous
``reg_req``      in    1      south  request level of the four-phase handshake
``reg_write``    in    1      south  1 for a write, 0 for a read
``reg_addr``     in    12     south  word address
``reg_wdata``    in    32     south  write data
``reg_rdata``    out   32     south  read data, valid while ``reg_ack`` is high
``reg_ack``      out   1      south  acknowledge level
``scan_en``      in    1      south  scan shift enable
``test_mode``    in    1      south  test mode, holds resets released and clock gates open
``scan_in``      in    20     south  scan chain inputs
``scan_out``     out   20     south  scan chain outputs
===============  ====  =====  =====  ====================================================

Every sample nibble is a two's complement value from -8 to 7. Samples are
timed to ``clk`` with 3.0 ns of input delay and records with 3.4 ns of output
delay, both counted from the mean clock arrival at the port registers. The
register port is timed to ``reg_clk`` with 10 ns on inputs and outputs.

1.2 Correlator partition
------------------------

Each ``olt_corr`` instance has the ports below, all on its spine edge. Every
data input and output is registered at the partition boundary. ``rst_n``,
``scan_en`` and ``test_mode`` are not registered.

=================  ====  =====  ==========================================================
Port               Dir   Width  Function
=================  ====  =====  ==========================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, asserted and released synchronously to ``clk``
``smp_data``       in    16     broadcast sample epoch
``smp_valid``      in    1      broadcast sample valid
``smp_epoch``      in    1      broadcast millisecond strobe
``cmd_valid``      in    1      command from the control slice
``cmd_channel``    in    3      channel within the partition
``cmd_addr``       in    4      shadow register or command code
``cmd_data``       in    32     command data
``dmp_valid``      out   1      dump word valid
``dmp_channel``    out   3      channel of the dump word
``dmp_word``       out   4      index of the dump word
``dmp_data``       out   32     dump word
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ==========================================================

Partition m (instance ``u_corr``\ m) serves channels 8m to 8m+7. Its local
channel n is global channel 8m+n. Engine e of a partition serves local
channels 4e to 4e+3.

2 Sample input
==============

A sample epoch is taken in every cycle in which ``smp_valid`` is high. Sample
epochs must be at least four cycles apart. A sample with ``smp_epoch`` high is
the first sample of a new millisecond and is called the strobe. ``smp_epoch``
is ignored while ``smp_valid`` is low. Strobes must be at least 16,384 cycles
apart. The nominal stream is one sample every four cycles and one strobe every
33,250 samples, but the block accepts gaps, missing strobes and early strobes
as described in the plan (section 3.9).

While the core is in reset, samples are ignored.

3 Record output
===============

3.1 Framing
-----------

Every channel emits one record in every millisecond, whatever its state, so
32 records leave per millisecond. A record is ``4 + 2*LAGS`` beats (10 for
``LAGS`` = 3), sent in consecutive cycles with ``rec_valid`` high. At least
one cycle with ``rec_valid`` low separates two records. Every record of a
strobe has left within 12,000 cycles of it. The science data recorder takes
every beat, so there is no ready signal.

A core reset in mid-record cuts the burst. The cut burst is shorter than a
record and is followed by an idle cycle, so a recorder that checks the length
and the sync code of each burst drops it and stays in step. The order of the
records within a millisecond is free. Each record is tagged with its channel
and millisecond.

3.2 Record format
-----------------

The beats of a record are listed below.

=======  ===========  =============================================================
Beat     Bits         Content
=======  ===========  =============================================================
0        [31:24]      sync code, 0xA7
0        [23:21]      0
0        [20:16]      channel, 0 to 31
0        [15:0]       millisecond of the record, bits [15:0] of the time base
1        [31:17]      state flags (table below)
1        [16:0]       samples accumulated in the millisecond (saturates at 131,071)
2        [31:0]       model phase, 16.16 cycles, modulo 2^32
3        [31:0]       unwrapped phase, 16.16 cycles, modulo 2^32
4+2l     [31:0]       lag l in-phase sum, 22 bits sign-extended
5+2l     [31:0]       lag l quadrature sum, 22 bits sign-extended
=======  ===========  =============================================================

The state flags occupy beat 1 bits [31:17]. Flag bit k is beat bit 17+k.

====  ===================  ==========================================================
Bit   Name                 Set when
====  ===================  ==========================================================
0     ``active``           the channel correlated during the millisecond
1     ``first``            the record is the first active one since a processing
                           started the channel (plan, section 3.11)
2     ``count``            the sample count is not 33,250
3     ``underrun``         no committed segment covered the record's millisecond
4     ``aim_underrun``     a segment was missing for the rates written in this millisecond
5     ``data_bit``         L1 C/A data-bit estimate (1 when the prompt was folded)
6     ``band``             0 for L1 C/A, 1 for L2C
7     ``gap``              the strobe came other than exactly 133,000 cycles after the last
8-14  reserved             always 0
====  ===================  ==========================================================

A channel that is not active sends a record with ``active`` low, its ``band``
flag, every other flag 0, a sample count of 0, and zero phases and lags. A
record of an active channel carries the values defined in the plan
(section 3).

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The processor raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack``. ``reg_rdata`` holds its value while
   ``reg_ack`` is high, also through a core reset, and for a read it is the
   read data.
3. The processor drops ``reg_req``.
4. The block drops ``reg_ack`` at the first ``reg_clk`` edge at which
   ``reg_req`` is low, whatever the state of the core. The processor may
   raise ``reg_req`` again in the next cycle.

After ``reg_ack`` falls, a new request is taken once the core has shown that
the previous one is finished and 8 ``reg_clk`` cycles have passed. A request
is acknowledged within 64 ``reg_clk`` cycles, plus the wait for a slice
(section 4.4).

4.2 Resets and the register port
--------------------------------

The two domains can be reset alone. The outcomes are these.

==========================================  ==============================================================
Event                                       Outcome
==========================================  ==============================================================
register domain in reset                    ``reg_ack`` is low and no request is taken.
register domain leaves reset                no transfer starts before the core's busy level is low and
                                            8 ``reg_clk`` cycles have passed.
register reset during a transfer            the transfer may or may not take effect. A write that the
                                            core has taken completes with its own address and data.
core in reset                               the core takes no request and gives no acknowledge.
core leaves reset with ``reg_req`` high     the request is served. An acknowledged request whose
                                            ``reg_req`` is still high when the core takes requests
                                            again (16 ``clk`` cycles after it leaves reset) is served
                                            a second time.
core reset during a transfer                the transfer may or may not take effect. A read answers
                                            only with data that the core read after it took the request.
==========================================  ==============================================================

A request served twice is harmless because every register with a side effect
is idempotent: a repeated command, commit or half-word write leaves the same
state as one.

4.3 Register map
----------------

The 12-bit word address space is divided as below. Unmapped addresses, and
bits outside a register's fields, read 0 and ignore writes.

=================  ==========================================================
Address            Contents
=================  ==========================================================
0x000 to 0x00F     global registers
0x100 to 0x2FF     channel registers, 16 words for each of 32 channels
0x400 to 0x43F     history window of the channel selected by ``HIST_PAGE``
0x800 to 0xFFF     model memory window
=================  ==========================================================

The global registers are listed below.

=======  ===============  ====  ===========================================================
Addr     Name             Acc   Content
=======  ===============  ====  ===========================================================
0x000    ``ID``           RO    0x4F4C5401
0x001    ``TIME``         RW    read: time base, the current millisecond. write: value that
                                the time base takes at the next strobe
0x002    ``STATUS``       RO    [0] a time base write is pending, [1] the core has seen a
                                strobe since its reset
0x003    ``HIST_PAGE``    RW    [4:0] global channel shown in the history window
0x004    ``HIST_NEWEST``  RO    time base value of the newest history entry of that channel's
                                slice
=======  ===============  ====  ===========================================================

Channel c has its registers at 0x100 + 16c + offset. Writes to the code
registers reach the partition's shadow registers through the slice, and every
value takes effect at a strobe as the plan states (section 3.8). Write-only
registers read 0.

======  ================  ====  ============================================================
Offset  Name              Acc   Content
======  ================  ====  ============================================================
0       ``CFG``           RW    [0] band: 0 L1 C/A, 1 L2C
1       ``CODE_SEED``     WO    L1 C/A: [3:0] first G2 tap minus 1, [7:4] second G2 tap
                                minus 1. L2C: [26:0] CL register initial state
2       ``START_PHASE``   RW    unwrapped phase of the first millisecond, 16.16 cycles
3       ``START_EPOCH``   RW    [23:0] millisecond at which the channel starts
4       ``CODE_FRAC``     WO    code phase fraction to load, 2^-32 chip
5       ``CODE_COUNT``    WO    [20:0] chip count to load, less than the code length of the
                                channel's band (1,023 for L1 C/A, 1,534,500 for L2C)
6       ``CODE_STATE``    WO    [26:0] code register state to load
7       ``COMMAND``       WO    [0] start, [1] stop, [2] load code phase
8       ``STATE``         RO    [1:0] 0 idle, 1 armed, 2 active, 3 stopping.
                                [7:4] committed slots. [8] and [9] the ``underrun``
                                and ``aim_underrun`` flags of the last record
9       ``SEG_COMMIT``    WO    [31:30] slot, [23:0] segment start millisecond
======  ================  ====  ============================================================

The bits of ``COMMAND`` act independently, a start only on an idle channel
and a load-code only on an active one, and a stop wins over both, so
``COMMAND`` = 5 loads the code phase of an active channel and arms an idle
one.

The history window shows 32 entries of two words. Word 0x400 + 2j + h holds
half h of the entry of millisecond j (bits [4:0] of the time base) of the
channel in ``HIST_PAGE``. Half 0 is bits [31:0] of the entry and half 1 is
bits [63:32].

The model memory window maps every model SRAM word. Word 0x800 + 2w + h is
half h of word w, and w = {slice[1:0], channel[2:0], slot[1:0],
coefficient[2:0]}, where slice m serves partition m.

4.4 Memory access through the window
------------------------------------

Both windows reach 64-bit SRAM words through a 32-bit port, as follows.

- A read of half 0 reads the SRAM word, latches all 64 bits and returns
  bits [31:0].
- A read of half 1 returns bits [63:32] of the latched word, without an SRAM
  access.
- A write of half 0 stores the data in a write buffer.
- A write of half 1 writes {data, write buffer} to the SRAM word.

There is one read latch and one write buffer for both windows. They have no
reset and keep their contents through a core reset, so a half-1 write or read
that is served a second time after a core reset stores or returns the same
word. After power-up they are undefined until the first half-0 write and the
first half-0 read. The processor reads half 0 before half 1 of the same word,
and writes half 0 before half 1.
A read that latches a history entry gets the whole entry as it stood in one
cycle, so an entry is never mixed from two milliseconds.

The slices' own work takes priority over the register port. An access to a
slice's channel registers or SRAMs waits while that slice processes a strobe,
at most 12,000 core cycles after the strobe. Every address from 0x100 to 0x2FF
waits for its slice, unmapped channel offsets included. The global registers
and every other unmapped address are served at once.

4.5 Requests that meet on one resource
--------------------------------------

The outcomes below hold whenever two requests meet.

==========================================  =================================================================
Requests                                    Outcome
==========================================  =================================================================
register access and slice on one SRAM       the slice goes first; the register access waits (section 4.4)
segment commit and the slice's evaluation   a commit takes effect for the evaluation after the next strobe
history read and the slice's write          the latched entry is either the old or the new entry, whole
two commits on one slot                     the later one holds
commit overlapping a committed segment      the overlapped segment is released (plan, section 4.2)
start or stop and the strobe                takes effect at the strobe after the slice's next evaluation
``TIME`` write and the strobe               the time base takes the written value at the next strobe
code register write and a running channel   takes effect only with a start or a load-code command
==========================================  =================================================================

5 Control slice to partition
============================

5.1 Commands
------------

A command is one cycle with ``cmd_valid`` high. Codes 0 to 8 write a shadow
register of local channel ``cmd_channel``. Code 15 requests that channel's
dump. Other codes are ignored.

====  ===============  ========================================================
Code  Shadow           Content
====  ===============  ========================================================
0     ``freq``         carrier frequency, signed, 2^-40 cycle per sample
1     ``rate``         [15:0] frequency rate, signed, 2^-48 cycle per sample^2
2     ``code_rate``    code rate, unsigned, 2^-32 chip per sample
3     ``phase_load``   carrier phase to load, 2^-32 cycle
4     ``frac_load``    code phase fraction to load, 2^-32 chip
5     ``count_load``   [20:0] chip count to load
6     ``state_load``   [26:0] code register state to load
7     ``seed``         [26:0] code seed (taps or CL initial state)
8     ``control``      [0] active, [1] band, [2] load carrier phase, [3] load
                       code phase. Writing it marks the shadow set ready
====  ===============  ========================================================

5.2 Dumps
---------

A dump request is answered by ``4 + 2*LAGS`` consecutive cycles with
``dmp_valid`` high, ``dmp_channel`` set to the requested channel and
``dmp_word`` counting from 0. The slice sends no command while a dump
response is due. The dump words are listed below.

=============  ===================================================================
Word           Content
=============  ===================================================================
2l             lag l in-phase sum, 22 bits sign-extended
2l+1           lag l quadrature sum, 22 bits sign-extended
2L             carrier phase at the strobe, bits [47:16]
2L+1           committed frequency, 2^-40 cycle per sample
2L+2           [31:16] committed rate, [0] the channel was active in the millisecond
2L+3           [16:0] sample count (saturating)
=============  ===================================================================

A dump buffer is written at a strobe and holds until the next strobe. The
answer starts three cycles after the request at the partition's pins, and a
request that arrives during an answer is dropped. A shadow write that reaches
the partition within 8 cycles after a strobe may or may not be seen by that
strobe's commit, so the slice sends none then.

6 Test port
===========

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift``, both
are 1, ``rst_n`` and ``reg_rst_n`` are held high, and ``clk`` and ``reg_clk``
run at 25 MHz. ``test_mode`` holds every reset released and every clock gate
open. The 20 chains are assigned as follows.

========  ====================================================
Chains    Registers
========  ====================================================
0 to 2    the top's ``clk`` registers
3         the top's ``reg_clk`` registers
4 to 7    ``u_corr0``, its chains 0 to 3
8 to 11   ``u_corr1``
12 to 15  ``u_corr2``
16 to 19  ``u_corr3``
========  ====================================================

No chain mixes the two clocks. The first stage of every synchronizer (five
flip-flops at the top, none in a partition) is a plain flip-flop on no chain,
so no chain passes through or ends on one. A tester can neither load nor
unload these stages, and must mask the second stages behind them after
capture.
