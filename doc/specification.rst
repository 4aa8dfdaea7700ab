Edenton-TRG specification
=========================

Edenton-TRG is the automotive Ethernet trigger of the acquisition ASIC. It
watches two PAM3 links, one per channel, recovers their symbols from the ADC
samples, decodes 100BASE-T1 or 1000BASE-T1 and compares every frame with 16
masked byte conditions. A frame that matches an enabled condition and has a
good FCS gives a time-stamped trigger on the east edge, and the frames around
it go out as 128-bit records to the acquisition memory on ``clk_acq``.
Configuration is AHB-Lite on the fabric clock. The ASIC carries two copies
of the block, one per channel pair.

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). It
has about 78,000 placed instances and 16 SRAM macros (`Size`_). It is one
flat level, ``edenton_trg``, with the two channels as instances ``u_ch0``
(south half) and ``u_ch1`` (north half) of ``trg_channel``. We keep it flat
because a flat run to GDS takes about three hours on seven or eight threads,
and because a hardened channel would put a timing model on every 1 GHz
interface and split the 350 ps insertion budget between two trees.

Each channel takes eight 8-bit samples per ``clk_smp`` cycle (8 GS/s) and
makes at most one symbol per cycle, so a channel can follow any link up to
1000 MBd. 1000BASE-T1 runs at 750 MBd and 100BASE-T1 at 66.67 MBd.

The ports, registers and their timing are specified in :doc:`interface`.
The design review and the tests that cover its findings are in
:doc:`design_review`.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_smp``
     - 1.0 ns
     - forwarded with the samples by the ADC interface, which may stop it
     - both channels, time stamp counter, record FIFO write side
   * - ``clk_acq``
     - 2.5 ns
     - acquisition memory controller
     - record FIFO read side and the record stream ports
   * - ``hclk``
     - 5.0 ns
     - fabric
     - AHB-Lite slave
   * - ``scan_clk``
     - 10 ns
     - test controller
     - every flop, in shift mode only

The three functional clocks are asynchronous to one another. Each passes a
scan mux at its root, where ``scan_mode`` selects ``scan_clk``. The block has
two modes, functional (``func``) and scan shift (``shift``), with one SDC file
each.

Each domain has its own active-low reset (``smp_rst_n``, ``acq_rst_n``,
``hresetn``). A reset is asserted asynchronously in its reset synchronizer
only, and reaches the rest of its domain as a synchronous reset through a
registered fan-out tree, because the ASAP7 scan flops have no reset pin. The
reset synchronizers are the only flops with an asynchronous reset. What each
reset does on its own is described in `Resets`_.


Channel pipeline
----------------

The samples are registered at the west edge. The capture stage keeps the
last three samples of the previous cycle with the eight current ones, so the
interpolator sees a window of 11 samples. The NCO holds the position of the
next symbol in samples relative to that window, in 9.16 fixed point, and
every cycle the position drops by eight. When it falls inside the current
eight samples, a symbol is made in this cycle and the step is added. The
step never falls below eight samples, so at most one symbol is made per
cycle. The top eight fraction bits address the coefficient table (256
phases), and the integer part selects four adjacent samples of the window.

.. list-table:: Pipeline stages, each ending in a register
   :header-rows: 1

   * - Stage
     - Unit
     - Register at the end of the cycle
   * - 1
     - ``trg_nco``
     - NCO position, symbol valid and sample select. The phase drives the
       coefficient table address pins directly
   * - 2
     - ``trg_interp``
     - coefficient read (the macro's own output register), four selected
       samples
   * - 3
     - ``trg_interp``
     - interpolator products, compressed to two rows
   * - 4
     - ``trg_interp``
     - interpolator sum, rounded and saturated (``y``), and the symbol's
       time
   * - 5
     - ``trg_ffe``
     - FFE products of ``y`` with every tap, compressed to two rows
   * - 6
     - ``trg_ffe``
     - FFE partial-sum chain, equalized output (``z``)
   * - 7
     - ``trg_slicer``
     - PAM3 decision and error
   * - 8
     - ``trg_mm_detector``
     - Mueller-Muller phase error, LMS tap update
   * - 9
     - ``trg_loop_filter``
     - proportional and integral terms
   * - 10
     - ``trg_loop_filter``
     - NCO step, used by the next stage 1 update

The interpolator is a four-tap polyphase filter. Its coefficients are signed
Q1.14 (16384 is 1.0), four to a table entry, and multiply the samples ``x[k]``
to ``x[k+3]`` at sample select ``k``. The entry at phase ``p`` interpolates
the point ``k + 1 + p / 256``, so tap 1 is 1.0 at phase 0. Its output ``y`` is
10 bits, signed, in sample units times four.

The FFE has ``TAPS`` taps, each a signed Q2.13 register (8192 is 1.0). The
plan has 12, 8 to 16 are allowed, and the first synthesis sets the count that
comes nearest 50,000 placed instances. The first synthesis at 12 taps gave
83,407 cells, so the count is 8, the lowest allowed (run s1 in the run
table). It is built in
transposed form, so its latency does not grow with the tap count. It computes
``z[n] = sum(w[k] * y[n + c - k])`` where ``c`` is ``MAIN_TAP`` (0 or 1). With
``MAIN_TAP`` at 1, tap 0 is the precursor. ``z`` is 12 bits in the units of
``y``.

The slicer decides +1 when ``z`` is above half the slicer level ``A``, -1
when it is below minus half of it, and 0 otherwise. Its error is
``e = z - d * A``. The Mueller-Muller detector forms
``pe = z[n] * d[n-1] - z[n-1] * d[n]``, which needs no multiplier because
``d`` is -1, 0 or +1. The loop filter is a PI filter with shift gains ``KP``
and ``KI``. Per symbol it adds ``pe * 2^(8 - KP)`` and its integrator to the
nominal step (``NCO_STEP``), and adds ``pe * 2^(16 - KI) / 256`` to the
integrator, all in units of 2^-16 sample per symbol. The integrator keeps
eight more fraction bits and saturates at half a sample per symbol, and the
step is held between 8.0 and 255.99 samples. 100BASE-T1 needs larger gains
than 1000BASE-T1 (for example ``KP`` 0 and ``KI`` 6 against 3 and 11),
because at 120 samples a symbol the pulse changes little over one sample.

The coefficient table's output goes into stage 3 without a register of our
own. The macro registers its read word itself, and a further register would
add a cycle to the loop. This is the only SRAM read that is not registered
in our logic, and it is one of the paths that are clocked early.

Adaptation
~~~~~~~~~~

The taps adapt by sign-sign LMS while ``ADAPT`` is set. Each adapting tap
steps by one LSB against ``sign(e) * sign(y)``, taking ``y`` at that tap's
input, and saturates. Because ``e`` is ``z`` less the decision, a tap whose
input pushed ``z`` too far is reduced. The main tap and the first
post-cursor tap (taps ``c`` and ``c + 1``) never adapt, so software sets
both. The precursor tap (tap 0 at ``MAIN_TAP`` 1) adapts only while
``PRE_ADAPT`` is also set.

We hold the first post-cursor tap because the Mueller-Muller detector locks
where the first precursor and the first post-cursor of the equalized pulse
are equal. If LMS can move either of them, it can cancel the detector's
signal at a wrong phase, which is also why the precursor tap waits for
``PRE_ADAPT``. For example, take a triangular pulse two
symbols wide. Sampled 0.2 symbol early it gives 0, 0.8 and 0.2, and the
detector should report 0.2. An adapted first post-cursor tap of -0.25 makes
the equalized post-cursor 0.2 - 0.25 x 0.8 = 0, and the detector then reads
zero at the wrong phase. A small bias would walk the phase away, with the
taps following, until the eye closes. The main tap is also held so that the
equalizer gain stays put.

While it adapts, the precursor tap stays inside the aligned block of 64
values that holds its written value (bits 15:6 as written, bits 5:0 free). A
step that would carry into bit 6 (raising with bits 5:0 all ones) or borrow
from it (lowering with bits 5:0 all zeros) is not taken. A write to a tap
sets the new value, and so the new block, at once. A written value at the
edge of its block moves one way only: -257 can move 63 steps down and none
up, -320 only up. With ``MAIN_TAP`` at 0 there is no precursor tap and no
bound. The other adapting taps saturate at the ends of their range.

The bound fixes design review RF1. Tap 0 adds its weight times the main
cursor to the equalized first precursor, so a step of tap 0 moves the
Mueller-Muller lock point, and a detector bias walks the tap and the lock
point together. At 750 MBd + 100 ppm with 8 taps, tap 0 held at -438, -310
and -182 gave a lock point of +40.6, -3.4 and -61.5 units of 1/256 sample
(300,000 symbols, no bias), so one step moves it 0.34 to 0.45 units, more as
the tap nears zero. 3 LSB of bias with the tap held moves it about 28 units.
Unbounded, +3 LSB walked tap 0 from -310 to -1,175 and the lock point to
178 units, and -3 LSB walked it to -193 and the lock point to -96 units
(worst stamp 229 and 162 units).

The block size is set by the room it leaves in the direction of the walk.
The tap settles somewhere inside its block, and a bias can then walk it to
the far edge, which is at most 63 steps away in a block of 64 and 127 steps
in a block of 128. On the long run's channel (``750p100``) the tap settles
at -299 with no bias and the bound off (its mean over the second half of
2,000,000 symbols), and -3 LSB walks it about 110 steps up when unbounded,
so the full room is used.
We check the worst case by moving the block boundaries in the model
(``--block-origin``, which only the model has) so that the settled value
sits at one edge of its block:

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 28

   * - Block
     - Room in the walk's direction
     - Bias (LSB)
     - Tap 0 at end
     - Worst stamp (units)
     - Options
   * - 128
     - 127 steps up
     - -3
     - -194, -198
     - 138.6, 135.9
     - ``--bias -3 --written -299 --block-bits 7 --block-origin 85``
   * - 64
     - 63 steps up
     - -3
     - -239, -244
     - 102.5, 99.8
     - ``--bias -3 --written -299 --block-origin 21``
   * - 64
     - 63 steps down
     - +3
     - -360, -361
     - 63.3, 64.0
     - ``--bias 3 --written -299 --block-origin 22``

Each line is ``python3 model/long_run.py --pre-adapt`` with the options
shown, on 2,000,000 symbols at seeds 7 and 8, and ``make model_long_run``
runs the model with the precursor tap unbounded (``--pre-limit none``) and
with the block against each other. The block of 128 fails the
stamp tolerance of 128 units (Time base and stamps), so we take 64. It
leaves 25 units of margin at the worst edge, with no decision error or slip.

In the design the blocks are aligned to 0, and the least-squares value -310
lies in the block -320 to -257, 21 steps below and 42 steps above the
settled value. ``python3 model/long_run.py --pre-adapt --bias B --written W
--seed S`` for ``B`` of +3, 0 and -3, ``W`` of -310, -320 and -257 and seeds
7 and 8 ends with tap 0 at -318 to -320 (+3), -279 to -287 (no bias) and
-258 to -259 (-3). The lock point is then +27.2, -7.8 to -8.0 and -60.6
units on average, and the worst stamp 51.0, 32.8 and 90.5 units, with no
decision error or slip.

The block also has to leave the trim that the test channels need. With no
bias the unbounded tap settles 2 to 18 steps from the least-squares value
(receiver model, 600,000 symbols on each channel), and on every channel
inside the block of 64 that holds that value:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 20 18

   * - Test channel
     - Written
     - Settled
     - Block
     - Room below, above
   * - ``750p100``, ``750m100`` (receiver model)
     - -310
     - -299
     - -320 to -257
     - 21, 42
   * - ``960`` (receiver model)
     - -434
     - -421
     - -448 to -385
     - 27, 36
   * - ``lengths``, ``w750m``, ``w750p_ch0``, ``w750p_ch1`` (bench cases)
     - -581
     - -579
     - -640 to -577
     - 61, 2
   * - ``w960`` (bench case)
     - -1035
     - -1053
     - -1088 to -1025
     - 35, 28

The 750 MBd bench channel settles 2 steps below its block's upper edge, so
its tap rests near -585 with the bound on. Its stamps stay within 25 units
and its decisions free of errors. With ``ADAPT`` and ``PRE_ADAPT`` set, every
test case runs without a decision error or slip, the bench cases and the
receiver model's own (``python3 model/receiver.py --pre-adapt``). A block
needs no stored value, only a few gates on the tap's bits 5:0. A
stored window of 64 steps either side of the written value does about as
well (worst 95.5 units) but needs new flops to hold the written value.

Loop latency
~~~~~~~~~~~~

The timing-recovery loop runs from the NCO position register, whose top
fraction bits are the phase, through the ten stages and back. We count its
latency along the main cursor, by forcing a phase step and counting cycles
until the position register responds. A change that only passes a precursor
tap does not count.

With ``MAIN_TAP`` at 0 the loop closes in 10 cycles. With ``MAIN_TAP`` at 1,
``z`` for a symbol can only be formed when the next symbol's ``y`` arrives.
At 750 MBd a symbol lasts 1.33 cycles, so the next symbol is one or two
cycles later and the loop closes in 11 or 12 cycles. At 960 MBd it closes in
11, or 12 where a cycle has no symbol. At 66.67 MBd the next symbol is 15
cycles away and the loop would take 25, so 100BASE-T1 is run with
``MAIN_TAP`` at 0. The latency runs of the DSP unit testbench, which step
the NCO position in 15 copies of the pipeline, measured 10 cycles at
``MAIN_TAP`` 0 and 11 at ``MAIN_TAP`` 1 (750 MBd) for the shortest response.
Their longest responses, 11 and 13 cycles, come from the data (a zero
decision next to the stepped symbol delays the detector), not from the
pipeline.

The LMS update is a second loop, through stages 5 to 8 and the tap
registers. The NCO phase update itself is the only single-cycle loop.


Time base and stamps
--------------------

The time stamp counter (``trg_timestamp``) is a 53-bit count of ``clk_smp``
cycles. It is always clocked, is cleared by the ``clk_smp`` reset and is
common to both channels. Times are kept in units of 1/256 sample (0.49 ps).
Sample ``j`` (0 to 7) of the ADC word that is captured in the port register
at the edge where the counter reads ``C`` has the time ``2048 * C + 256 * j``.
A symbol at window position ``P`` (in samples, with eight fraction bits) in
the cycle where its word is in the port register gets the time
``2048 * C + 256 * P - 768``, because window sample 3 is byte 0 of that word.
For example, a symbol at ``P`` = 2.5 when ``C`` = 1000 gets 2,047,872, half-way
between sample 7 of the word counted 999 and sample 0 of the word counted
1000.

The time travels with the symbol through the pipeline and the PCS. The stamp
of a frame is the time of the first symbol of the pair that carries the
first bit of the frame's byte 0. It therefore does not depend on the
pipeline latency or on the main-cursor wait, and its accuracy is set by the
recovered phase alone. A trigger stamp must agree with the reference model's
symbol time within 128 units (half a sample) at 1000BASE-T1 and within
512 units (two samples) at 100BASE-T1, where the 120-sample symbol gives the
phase detector far less signal per sample. The register-exact receiver
model, run on every test case from eight start phases, stays within 12
units of the model's stamps at 1000BASE-T1 and within 103 units at
100BASE-T1. Both limits are well below one cycle (2048 units), so
an offset of a cycle or a symbol in the pipeline is caught.

The recovered phase is still settling when ``LOCKED`` rises. At 100BASE-T1
the tolerance holds for frames that start 1,500 symbols (22.5 us) or more
after ``LOCKED`` rises. The receiver model, from eight start phases and
eight seeds, stays within 512 units from 757 symbols after ``LOCKED`` and
within 257 units from 1,500 on (``python3 model/lock_settling.py``). At
1000BASE-T1 it stays within 128 units from 382 symbols on, and block lock
comes later than that.

The tolerance also holds with ``PRE_ADAPT`` set, for a detector bias of up
to 3 LSB either way, because the precursor tap keeps to its block of 64
(Adaptation). In the long model run the worst stamp was 102.5 units, with
the block's edge placed 63 steps above the settled value, the most that a
block of 64 allows (``python3 model/long_run.py --pre-adapt --bias -3
--written -299 --block-origin 21 --seed 7``). The release 1.2 model, without
the bound, reached 229 units. With ``MAIN_TAP`` at 0, as 100BASE-T1 is run,
``PRE_ADAPT`` has no effect.

Times are 64 bits wide. They wrap after 2^64 units, which is 2^53 cycles or
9.0 x 10^6 s, about 104 days (derived).


Link format
-----------

The receiver assumes the link format below. It follows the shape of
IEEE Std 802.3, Clause 96 (Physical Coding Sublayer (PCS), Physical Medium
Attachment (PMA) sublayer and baseband medium, type 100BASE-T1) and
Clause 97 (the same for type 1000BASE-T1), but it is the project's own
simplified format and the block does not decode a compliant link as it
stands. The block does not implement:

* transmission of any kind, or the echo path of a full-duplex link (the
  input is assumed to carry one transmitter's signal)
* PMA training, InfoFields, link synchronization and the PHY control state
  machines
* the exact start, end and error codes of either clause, in place of which
  the block uses the delimiter pairs given below
* the OAM field and energy-efficient Ethernet of Clause 97
* RS-FEC error correction (the parity is skipped and never checked)

Symbols and scrambling
~~~~~~~~~~~~~~~~~~~~~~

The PAM3 symbols are -1, 0 and +1. 3B2T maps a group
``b = {b2, b1, b0}``, with ``b0`` first in time, to a pair of symbols
(first, second).

.. list-table::
   :header-rows: 1

   * - Group
     - 000
     - 001
     - 010
     - 011
     - 100
     - 101
     - 110
     - 111
   * - Pair
     - (-1, -1)
     - (-1, 0)
     - (-1, +1)
     - (0, -1)
     - (0, +1)
     - (+1, -1)
     - (+1, 0)
     - (+1, +1)

The pair (0, 0) carries no data and marks a control pair. The side-stream
scrambler is a 33-bit LFSR with the master polynomial 1 + x^13 + x^33
(s[n] = s[n-13] XOR s[n-33]) or the slave polynomial 1 + x^20 + x^33
(s[n] = s[n-20] XOR s[n-33]). A link uses one of them, and the receiver
tries both. The scrambler steps three times per pair, control pairs
included, and its three output bits are XORed with the group (the first
with ``b0``). Idle plaintext is all zero, so an idle link sends the
scrambler's own sequence.

100BASE-T1
~~~~~~~~~~

A frame is sent as a start delimiter, the frame bytes from the first byte of
the destination address to the last byte of the FCS, an end delimiter and
idle groups. The start delimiter is the control pairs (0, 0), (+1, +1) and
the end delimiter is (0, 0), (-1, -1). Control pairs are not descrambled,
but the scrambler steps over them. No preamble or SFD is sent, and at least
16 idle groups separate frames.

4B3B regrouping splits each byte into nibbles, low nibble first, and puts
each nibble's bits, LSB first, into one continuous bit stream. The stream is
cut into 3-bit groups, first bit into ``b0``. A frame whose bit count is not
a multiple of three is padded with zero bits to the next group, and the
receiver drops the bits that do not form a whole byte at the end delimiter.

1000BASE-T1
~~~~~~~~~~~

The link carries RS-FEC frames of 4500 bits (1500 groups, 3000 symbols, 4 us
at 750 MBd) back to back. Each starts on a group boundary with the 10-bit
alignment word 0x2CD (bit 0 first in time), followed by 50 blocks of 81 bits
and 440 parity bits of RS(450,406) over GF(2^10). Every bit is scrambled,
the alignment word included.

Bit 0 of an 80B/81B block is its header. A header of 1 means ten data
bytes. A header of 0 means a control block whose first byte is its type.
Bytes are sent LSB first.

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
   * - 0x00
     - idle, every other byte zero. Inside a frame it aborts the frame.
   * - 0x78
     - start, bytes 1 to 9 are frame bytes 0 to 8. Inside a frame it
       aborts the old frame first.
   * - 0x80 + n (n = 0 to 9)
     - terminate, bytes 1 to n are the last n bytes of the frame and the
       rest are zero
   * - any other
     - aborts the frame in progress


Descrambler lock
----------------

The descrambler (``trg_descrambler``) tests eight hypotheses in parallel at
one symbol per cycle: two pair alignments, two polarities and the two
polynomials. Each hypothesis loads its LFSR from 33 received bits, which it
assumes to be idle, and then predicts every following bit. ``LOCK_RUN``
consecutive correct groups declare lock on the first hypothesis to get
there, and on the lowest index if two get there in the same cycle. From then
on the locked LFSR runs free. With the default ``LOCK_RUN`` of 64, lock takes
about 75 groups of idle (150 symbols, 0.2 us at 750 MBd and 2.3 us at
66.67 MBd, derived) once the decisions are right. Mueller-Muller acquisition
can hang from some start phases. Where ``LOCKED`` has not risen within
100 us of setting ``RUN``, software clears ``RUN`` and sets it again.

After lock the PCS marks the groups that must carry idle plaintext, and the
descrambler counts them in windows of 256 idle groups, starting at lock. Lock
is dropped as soon as more than ``LOCK_ERRORS`` of the idle groups in the
current window are non-zero. The windows do not slide, so a burst of errors
split across two windows can hold up to twice the limit without a drop. A frame in progress
when lock drops is aborted, and every hypothesis starts its search again. The
locked hypothesis is reported in ``STATUS`` as its pair alignment, polarity
and polynomial.


PCS decoding
------------

Both decoders deliver one byte stream with a start strobe on byte 0, an end
strobe after the last byte, an abort in place of the end, and the frame's
stamp. ``trg_channel`` selects between them by ``RATE``. A frame that ends
before its first whole byte gives no events at all.

The 100BASE-T1 decoder (``trg_pcs_4b3b``) starts a frame at a start
delimiter, regroups the descrambled groups into bytes and ends the frame at
the end delimiter. Eight groups carry exactly three bytes, so each byte is
picked from the last four groups at a fixed position. A start delimiter
inside a frame aborts the old frame and starts a new one. A control pair
followed by anything but a delimiter pair, or a loss of lock, aborts the
frame, and the bad delimiter also counts as one idle error. The pair after
the control pair belongs to the bad delimiter. Every data group
outside a frame is an idle group for the drop rule.

The 1000BASE-T1 decoder (``trg_pcs_80b81b``) first finds the RS-FEC frame
boundary. It looks for the alignment word at every group boundary, confirms
it 1500 groups later and declares block lock after two confirmations in a
row, with the third alignment word. That is two to three RS frames (8 to
12 us) after descrambler lock, and one frame more when a parity pattern
happens to look like an alignment word (derived). It drops block lock after
four missed alignment words in a row, or when the descrambler loses lock.
With block lock it decodes the 50 blocks of each frame and skips the
parity. Groups 4 to 26 of an idle block, or of any
control block other than start and terminate, lie wholly inside the block
after its type byte and are marked idle for the descrambler's drop rule.
Data and terminate blocks outside a frame are not, because after a block
lock in the middle of a frame they carry the rest of that frame. The
alignment word and the parity are never idle groups.

A descrambler lock on the wrong hypothesis can look right on idle and still
never show an alignment word. To avoid staying there, the decoder reports
every group as a non-zero idle group once it has gone 16,384 groups (44 us
at 750 MBd) without block lock, and the descrambler then drops its lock.


Frame match and FCS
-------------------

Frame match (``trg_frame_match``) reads the pattern table at the byte's
offset in the frame a few cycles ahead of the byte, and compares the byte
with all 16 conditions at once. Each condition has a value byte and a mask
byte per offset, and a mask bit of 1 means the bit is compared. A condition
matches a frame when every compared offset matched. Offsets 0 to 63 are
compared. Bytes past offset 63 are not compared, and neither are offsets at
or past the frame's length. For example, a condition whose mask covers
offsets 0 to 19 matches a 16-byte frame when offsets 0 to 15 agree.

The FCS (``trg_fcs``) is checked over the whole frame, FCS included, as
IEEE Std 802.3, Clause 3.2.9 defines it. A frame gives a trigger when it ends
without abort, its FCS is good and it matches at least one condition that is
enabled in ``COND_ENABLE`` while the channel is armed. An aborted frame, a
frame with a bad FCS and a frame cut as too long never trigger.


History and frame index
-----------------------

History (``trg_history``) keeps the recent frames of each channel in four
SRAM banks of 256 words of 64 bits, 1024 words or 8 KB in all. The bank is
word address bits [1:0] and the row bits [9:2]. Bytes are packed eight to a
word, byte 0 in bits [7:0]. The last word of a frame is written padded with
zeros at the frame's end, so every frame starts on a word boundary and no
frame waits for the next one to be stored. Frames longer than 2040 bytes
(255 words) are cut at 2040 and marked too long.

History is written at most once every 64 cycles at 1000BASE-T1 (125 MB/s
into 8-byte words). It holds about 65 us of traffic, or five frames of 1518
bytes (190 words each). A read for the record builder returns its data two
cycles after the request, and a read that meets a write on the same bank
waits one cycle.

The frame index holds the last eight frames, each with its start word,
length in bytes, status (FCS good, aborted, too long) and stamp. The record
builder reads it for the frame headers and to find the earlier frames.


Records
-------

When a frame triggers and no record is open, the record builder
(``trg_record_builder``) opens one. It writes a record header, then up to
``PRE_FRAMES`` earlier frames that the history and the index still hold, then
the trigger frame, then ``POST_FRAMES`` frames as they arrive, in time order,
and closes the record with an end word. The earlier frames are looked up
newest first, and the search stops at the first one that is gone. Every frame
that ends is counted as a following frame, good or not, aborted ones
included. A trigger while a
record is open is counted in ``TRIGGER_MISSED`` and starts no second record.
The builder stalls while the record FIFO is full.

The stream is made of 128-bit words. Each frame is sent as a frame header and
``ceil(length / 16)`` data words, byte 0 of the frame in bits [7:0] of its
first data word and the last data word padded with zeros. An aborted frame
holds the whole bytes delivered before the abort, and its length counts them.
A frame header is
followed by exactly that many data words whatever happens to the record, so
the stream can always be parsed by its lengths. If history overwrites a frame
that the record still needs, the builder fills the rest of the frame it is
sending with zero words and then closes the record with status 1. A frame
whose header has not been sent is dropped, and the end word follows at once. A
stop lets the builder finish the frame it is sending and then closes the
record with status 2 (see `Channel control and clock gates`_). A record whose
frames have all been sent ends with status 0 even if the channel was disarmed
meanwhile.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - record header
     - [127:96]
     - 0x52434844 ("RCHD")
   * -
     - [95:88]
     - record number, counting from 0 after the ``clk_smp`` reset and
       wrapping at 256. Every record opened is counted, so records dropped by
       a ``clk_acq`` reset leave a gap.
   * -
     - [87:72]
     - conditions that matched the trigger frame and are enabled
   * -
     - [71:64]
     - number of earlier frames in the record
   * -
     - [63:0]
     - trigger stamp
   * - frame header
     - [127:96]
     - 0x46524844 ("FRHD")
   * -
     - [95:80]
     - length in bytes
   * -
     - [79:72]
     - status: bit 0 FCS good, bit 1 aborted, bit 2 too long, bit 3 the
       record's own trigger frame
   * -
     - [71:64]
     - zero
   * -
     - [63:0]
     - frame stamp
   * - end word
     - [127:96]
     - 0x52454E44 ("REND")
   * -
     - [95:88]
     - end status (below)
   * -
     - [87:0]
     - zero

.. list-table:: End status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - complete
   * - 1
     - a frame still to be sent was overwritten in history or in the index
   * - 2
     - cut by clearing ``RUN`` or ``ARM``
   * - 3
     - cut by a reset

A record of seven 1518-byte frames takes 1 + 7 x 96 + 1 = 674 words, and the
largest record (seven frames of 2040 bytes) takes 905 words. The record
stream sends at most one word every three ``clk_acq`` cycles, 17 Gb/s (every
second cycle only for the words that close a record cut by a ``clk_smp``
reset), far more than a 1 Gb/s link, so only back-pressure on ``rec_ready``
can hold a record long enough for its following frames to overwrite history. When that
happens the record ends with status 1.


Record FIFO and crossings
-------------------------

Each channel's record FIFO (``trg_record_fifo``) holds 128 words of 128
bits in two two-clock register files side by side. It is written on the
match clock and read on ``clk_acq``. The pointers are 8 bits (a 7-bit
address and a wrap bit) and cross in Gray code. The write pointer reaches
``clk_acq`` through two synchronizer stages and the read pointer reaches
``clk_smp`` through three. ``rec_data`` is registered.

A word written into an empty FIFO reaches ``rec_data`` after the write
pointer crossing (two ``clk_acq`` cycles), the read and the output register,
four to five ``clk_acq`` cycles (derived). The match unit testbench sees
about 11 ns. The writer sees freed space
about four ``clk_smp`` cycles after the read.

Either reset starts a flush in which both pointers return to zero together.
The write side reports the FIFO full and holds its published pointer until
the read side has cleared its own, and it resumes only once the read side
has seen the zero, so neither side ever compares a cleared pointer with a
stale one. While the flush lasts the record builder abandons any open record
and starts none.

The register accesses cross between ``hclk`` and ``clk_smp`` by a toggle
handshake per channel, whose request fields are held from the request
toggle until the answer. Every crossing is bounded by a maximum delay of
1.0 ns, which keeps the skew across a Gray-coded bus within one destination
period, so the bus is seen to change one bit at a time.

Register access handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

A request flips the request toggle on ``hclk``. In ``clk_smp`` the toggle
passes three synchronizer stages and starts a five-edge sequence on the
always-on clock: load the command, decode it and open the gates it needs,
read a table, register the read data, then register the answer and flip the
acknowledge toggle. The acknowledge passes two stages into ``hclk``, where the
slave takes the answer. Every kind of write (register, counter clear, tap,
staging word and table entry) lands at the second ``clk_smp`` edge after the
acknowledge flips, from strobes that follow the flip alone. The gates stay
open until then.

The access is decided once, by the acknowledge flop. Its flip is blocked by
the handshake clear, which ``hclk`` raises and which enters ``clk_smp``
through a reset synchronizer. The synchronizer is set asynchronously, so the
clear blocks the flip at once, even with ``clk_smp`` stopped. The clear only
blocks the flip and leaves the toggle's value alone, and nothing after the
flip looks at the clear, so a write is either acknowledged and lands or is
never acknowledged and never lands. The sequence counter and the gate
requests also see the clear, but they only end the sequence early, and the acknowledge decides
whether anything follows. A clear that arrives at a ``clk_smp`` edge can
therefore make only the acknowledge flop metastable, and it has a full cycle
to resolve before the strobes take its value.

``hclk`` raises the clear three cycles ahead of the time-out
(``AHB_CLEAR_LEAD``, the two acknowledge stages plus one) and keeps taking
an answer until the time-out. An acknowledge that flips before the clear
arrives is then through the synchronizer when the time-out is decided, so
the time-out answers ERROR only for an access that ``clk_smp`` can no longer
acknowledge. The time-out itself stays at 65 wait states.

At the end of every clear (time-out, ``hclk`` reset or ``clk_smp`` reset)
``hclk`` copies the synchronized acknowledge into its request toggle, so no
request is left pending. It does so once ``clear_ack`` has been seen for two
more cycles (``HANDSHAKE_SETTLE_CYCLES``), which covers a ``clk_smp`` reset
that clears the acknowledge a few ``clk_smp`` edges after ``clear_ack``
rose, and it releases the clear one cycle later, so that the new request
toggle is through its synchronizer before the clear ends. A clear therefore
takes three ``hclk`` cycles longer than the handshake's own round trip.

.. list-table:: Outcome of a channel write by where ``clk_smp`` stops
   :header-rows: 1

   * - ``clk_smp`` stops
     - Restarts
     - Answer
     - Write
   * - before the acknowledge flips
     - in time for the acknowledge to flip before the clear arrives
     - OKAY
     - lands
   * - before the acknowledge flips
     - later, or never
     - ERROR after 65 wait states
     - never lands
   * - within two edges after the flip
     - any time
     - OKAY
     - lands at the second edge after the restart
   * - later
     - any time
     - OKAY
     - has landed

Synchronizers
~~~~~~~~~~~~~

Synchronizers have three stages into ``clk_smp`` and two into ``clk_acq``
and ``hclk``. We chose these from the usual estimate

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_0 \, f_{clk} \, f_{data}}

where ``t_r`` is the resolution time, the clock period less the flop's
clock-to-output (70 ps) and setup (30 ps) and the setup uncertainty, for
every stage after the first. The flop figures come from the ASAP7 LVT SS
Liberty for ``SDFHx1`` at 20 ps slew and a 2.9 fF load. The kit gives no
metastability data, so we estimate ``tau`` at 25 ps and ``T0`` at 50 ps for
the SS corner. Both are assumptions. For ``f_data`` we take the fastest the
crossing can change: 400 MHz for the read pointer into ``clk_smp`` and
1 GHz for anything from ``clk_smp``.

.. list-table:: MTBF per synchronized bit (estimate, tau 25 ps)
   :header-rows: 1

   * - Into
     - Stages
     - t_r
     - MTBF
   * - ``clk_smp``
     - 2
     - 875 ps
     - 2.5 years
   * - ``clk_smp``
     - 3
     - 1750 ps
     - 4 x 10^15 years
   * - ``clk_acq``
     - 2
     - 2325 ps
     - 4 x 10^25 years
   * - ``hclk``
     - 2
     - 4750 ps
     - 10^68 years

28 bits cross into ``clk_smp`` in the block (per channel the eight read
pointer bits, three flush handshake bits, the request toggle and the
handshake clear, and the two resets at the top), so two stages would fail
about once a month per block. At a ``tau`` of 20 ps two stages would give
16,000 years per bit, and at 30 ps less than three days, so the answer
turns on a figure we can only estimate. Three stages stay above 10^10 years
even at 30 ps. Into ``clk_acq`` and ``hclk`` two stages give more than
10^18 years at 30 ps.


Resets
------

Each reset is synchronized into every domain that it shares a handshake or
FIFO with, and both halves of such a crossing are cleared together. Those
synchronizers are set asynchronously, so even a short reset pulse is seen in
every domain. After a ``clk_smp`` reset the ``hclk`` side also waits until
the handshake clear has come back from ``clk_smp`` before it takes a channel
access again. The outcome seen at the ports and registers is given in
:doc:`interface`.

``smp_rst_n`` alone stops both channels. Their registers return to their
reset values, the pipelines, PCS, match logic and history are cleared with
the gates held open, the time stamp counter restarts from zero and both
record FIFOs are emptied. The acknowledge toggles of both handshakes are
cleared, and the ``hclk`` side holds each handshake's clear until it has
copied the acknowledge into its request toggle. A record already started on the stream is finished by the read side with
zero words for the rest of its frame and an end word of status 3.

``acq_rst_n`` alone drops the records held in the FIFOs and clears both of
their pointers. The channels keep decoding and triggering. A record that the
builder has open is abandoned, so the stream after the reset begins with the
next record header.

``hresetn`` alone ends any handshake in flight. The request toggles are
cleared and, at the end of the handshake clear, set to the acknowledge
toggles, so no request is left pending. The channels keep running and keep
their registers.

No port takes a transfer while the logic behind it is in reset. A channel
access is answered ERROR while its ``clk_smp`` side is in reset or clearing,
``rec_valid`` stays low while either side of the FIFO is (apart from the
closing words of a record cut by a ``clk_smp`` reset), and the ADC samples
are ignored until the front is released. An AHB access that meets a
reset, and the access in the first cycle after each reset, are covered in
:doc:`interface`.


Channel control and clock gates
-------------------------------

Behind the ``clk_smp`` scan mux each channel has three root clock gates:
``front`` (capture through the PCS), ``match`` (frame match, FCS, history,
record builder and the FIFO write side) and ``regs`` (the register bank).
The always-on branch carries the handshake receivers, the channel control
(``trg_channel_control``), the time stamp counter and the reset trees. The
gates sit together at the root, ahead of every scheduled branch, and their
enables come from always-on registers. The always-on branch starts through a
delay that matches a gate, so every root branch starts at the same latency.

.. list-table:: When each gate is open
   :header-rows: 1

   * - Gate
     - Open while
   * - ``front``
     - ``RUN`` is set, during the RUN clear, a coefficient table or tap
       access, the ``clk_smp`` reset, and for the tail after the reset and
       after the channel stops
   * - ``match``
     - the channel is armed, a record is open or the FIFO is flushing,
       during the RUN or ARM clear, a pattern table or counter access, the
       ``clk_smp`` reset and the ``clk_acq`` reset as seen in ``clk_smp``,
       and for the tail after each reset and after the channel is disarmed
   * - ``regs``
     - a register access (from the decode until a write has landed, two
       edges after the answer), the ``clk_smp`` reset and its tail

The tail is the depth of the reset tree plus two cycles, four cycles in all.
A gate has to be open during reset because logic behind a closed gate would
keep its power-up state. The ``clk_acq`` reset opens ``match`` because the
FIFO write pointer is behind it, and a disarmed channel would otherwise keep
a stale pointer while the read side restarts from zero. In shift mode
``scan_mode`` holds every gate open.

The front units are held in reset whenever the channel is not running, and
frame match and the FCS check whenever it is not armed. ``ARM`` takes effect
only while the channel runs. A stopped unit therefore holds no state, and
the clock edges that a table or tap access lets through move no data. The
tails keep each gate open long enough for the hold in reset to be clocked
in. History and its frame index take only the resets and the RUN and ARM
clears, because the record builder may still read a frame from them after a
stop. The record builder and the FIFO write side are never held this way
either.

Setting ``RUN`` or ``ARM`` (0 to 1) first waits until any open record has
its end word in the FIFO. The channel control then clears the record builder
for eight cycles with both gates open and releases the units, so every start
acquires from a clean state. After an ARM the history holds only frames that
start after it, and the byte stream is ignored until the next frame start,
so a record never holds frames from before the ARM or joins a later frame to
an old partial one. Setting both in one write gives one clear. The FIFO
pointers are never cleared this way, only by the resets. ``CLEARING`` in
``STATUS`` is set from the write until the clear has finished.

Clearing ``RUN`` or ``ARM`` while a record is open closes the record with
status 2. The builder finishes the frame it is sending, so that the stream
stays parseable by length, and writes the end word as soon as the FIFO has
room. The record stays open, and ``match`` with it, until then.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use, per channel
     - Count
     - Macro
     - Wrapper
     - Clock
   * - interpolator coefficients, 256 phases of four 16-bit taps
     - 1
     - ``fakeram_256x64``
     - ``trg_sram_256x64``
     - ``clk_smp`` (front)
   * - pattern and mask, 64 offsets of 16 conditions
     - 1
     - ``fakeram7_64x256``
     - ``trg_sram_64x256``
     - ``clk_smp`` (match)
   * - byte history, 8 KB in all
     - 4
     - ``fakeram_256x64``
     - ``trg_sram_256x64``
     - ``clk_smp`` (match)
   * - record FIFO, two side by side for 128 bits
     - 2
     - ``fakeregfile_128x64``
     - ``trg_sram_2clk_128x64``
     - write ``clk_smp`` (match), read ``clk_acq``

That is eight macros a channel and 16 in the block. The wrappers hold our own
behavioural models, because the kit has none for ``fakeram7_64x256`` and only
a single-port model for the register file. Every SRAM read is registered
before use, except the coefficient read described under `Channel
pipeline`_, and every SRAM enable is held off while ``scan_mode`` is set. No
reset clears an SRAM, so software loads both tables after power-up.

Every macro except the coefficient table is clocked through an access gate
in its wrapper, which passes an edge only when the macro's enable is set
(`SRAM access gates`_). The wrappers assert that a gated edge reaches the
macro only with its enable set and that an enabled cycle never passes
without an edge. The gate changes no access. The pattern table is read at
byte offsets 0 to 63 of a frame and written by AHB, each history bank is
written about once in 256 cycles at 750 MBd and read while a record is
built, and each FIFO side moves a word only while a record flows.

The coefficient table is read every cycle while the channel runs, and the
pattern table every byte while it is armed, so AHB reaches them only while
their logic is stopped. An always-on access-pending bit opens the table's
gate for the access and closes it once the read data is registered. The
pattern macro has no write mask, so the first seven 32-bit words of a
pattern entry are staged and the eighth write stores the whole entry in one
cycle. History is written one word per
eight bytes.


Size
----

With the FFE at 8 taps (``FFE_TAPS`` in ``trg_pkg``), the flow's synthesis
gives 72,970 standard cells, 11,189 of them flops, on 9,374 um² of cell area,
beside the 16 macros. Port and tie buffers, the clock tree and the repair of
hold and slew bring this to 77,623 placed cells in run r9 (78,226 in run
r7), so the planned size is about 78,000 placed instances. The plan started
from about 50,000 placed instances, with about 20,000 cells a
channel. The first synthesis at 12 taps gave 83,407 cells (run s1), and every
allowed tap count (8 to 16) stays above 50,000, so the tap count is the
lowest. The size is not moved by padding the design or by cutting function.

The flow's synthesis is flat, so its cells no longer belong to a unit.
``make size_table`` runs the same ORFS synthesis with the same settings in a
work folder of its own, adding ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0`` so that every module is kept, and counts the
cells under each unit of the top and of each channel. Cells and area count
standard cells only, the macros are counted apart, and the six root clock
gates are not counted as flops. Units under 50 cells (reset trees and
synchronizers, the clock root and the few gates of each SRAM wrapper) are
summed with their parent's own cells. A unit that comes out alike in both
channels has one row. The two copies of a unit are synthesized as modules of
their own, so some map differently, by up to 8% (``u_interp``).

The table below was printed by ``make size_table`` from the RTL frozen at
commit 1f35455 and the synthesis settings of commit c45c856. Its last row is
the flow's flat synthesis of the same inputs, which has the same cell count
as run r7's.

.. list-table:: Standard cells, flops and macros by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Macros
     - Area (um²)
   * - ``u_ch0.u_ffe``
     - 10,439
     - 958
     - 0
     - 1,325
   * - ``u_ch1.u_ffe``
     - 10,543
     - 958
     - 0
     - 1,325
   * - ``u_ch0.u_history``, ``u_ch1.u_history`` (per channel)
     - 6,815
     - 1,156
     - 4
     - 833
   * - ``u_ch0.u_regs``, ``u_ch1.u_regs`` (per channel)
     - 4,629
     - 744
     - 0
     - 560
   * - ``u_ch0.u_interp``
     - 3,125
     - 100
     - 0
     - 377
   * - ``u_ch1.u_interp``
     - 3,373
     - 100
     - 0
     - 403
   * - ``u_ch0.u_record_builder``
     - 2,786
     - 510
     - 0
     - 361
   * - ``u_ch1.u_record_builder``
     - 2,858
     - 510
     - 0
     - 369
   * - ``u_ch0.u_descrambler``, ``u_ch1.u_descrambler`` (per channel)
     - 1,915
     - 423
     - 0
     - 257
   * - ``u_ch0.u_frame_match``, ``u_ch1.u_frame_match`` (per channel)
     - 1,469
     - 355
     - 0
     - 211
   * - ``u_ch0.u_loop_filter``
     - 1,303
     - 96
     - 0
     - 154
   * - ``u_ch1.u_loop_filter``
     - 1,247
     - 96
     - 0
     - 146
   * - ``u_ch0.u_nco``
     - 987
     - 170
     - 0
     - 131
   * - ``u_ch1.u_nco``
     - 962
     - 170
     - 0
     - 127
   * - ``u_ch0.u_record_fifo``
     - 963
     - 243
     - 2
     - 135
   * - ``u_ch1.u_record_fifo``
     - 979
     - 243
     - 2
     - 136
   * - ``u_ch0.u_pcs_80b81b``, ``u_ch1.u_pcs_80b81b`` (per channel)
     - 933
     - 217
     - 0
     - 128
   * - ``u_ch0.u_slicer``
     - 678
     - 93
     - 0
     - 81
   * - ``u_ch1.u_slicer``
     - 724
     - 93
     - 0
     - 86
   * - ``u_ch0.u_capture``, ``u_ch1.u_capture`` (per channel)
     - 441
     - 194
     - 0
     - 75
   * - ``u_ch0.u_pcs_4b3b``, ``u_ch1.u_pcs_4b3b`` (per channel)
     - 433
     - 93
     - 0
     - 57
   * - ``u_ch0.u_fcs``, ``u_ch1.u_fcs`` (per channel)
     - 307
     - 52
     - 0
     - 44
   * - ``u_ch0.u_mm_detector``, ``u_ch1.u_mm_detector`` (per channel)
     - 307
     - 29
     - 0
     - 38
   * - ``u_ch0.u_control``, ``u_ch1.u_control`` (per channel)
     - 144
     - 32
     - 0
     - 19
   * - ``u_ch0``, ``u_ch1``, own cells and 5 units under 50 cells (per channel)
     - 593
     - 71
     - 2
     - 67
   * - ``u_ch0`` in all
     - 38,267
     - 5,536
     - 8
     - 4,851
   * - ``u_ch1`` in all
     - 38,672
     - 5,536
     - 8
     - 4,880
   * - ``u_ahb``
     - 742
     - 131
     - 0
     - 91
   * - ``u_timestamp``
     - 281
     - 56
     - 0
     - 36
   * - ``edenton_trg``, own cells and 9 units under 50 cells
     - 78
     - 18
     - 0
     - 12
   * - block, hierarchical synthesis
     - 78,040
     - 11,277
     - 16
     - 9,870
   * - block, flat synthesis of the flow
     - 72,970
     - 11,189
     - 16
     - 9,374

The units add up to 78,040 cells, which is 5,070 (6.9%) more than the flat
synthesis, with 88 more flops and 496 um² (5.3%) more area. Most of the extra
cells are inverters (2,283) and small gates. We take them to be logic that
the flat synthesis folds across unit boundaries, since the kit's flops have
only an inverted output, but we have not traced them cell by cell. The extra
flops hold the same value as a flop in a neighbouring unit (for example the
delayed byte that frame match and history each keep), and the flat synthesis
merges each pair. A unit's figure is therefore a few percent above its share
of the flat netlist.

Against the plan, a channel is almost twice its estimate. The FFE, the
record path and the register banks account for most of the difference.

.. list-table:: Cells of channel 0 against the plan
   :header-rows: 1

   * - Part
     - Units
     - Plan
     - Hierarchical synthesis
   * - FFE and LMS
     - ``u_ffe``
     - 5,000
     - 10,439
   * - interpolator
     - ``u_interp``
     - 1,500
     - 3,125
   * - descrambler hypotheses
     - ``u_descrambler``
     - 1,200
     - 1,915
   * - PCS with RS-FEC alignment
     - ``u_pcs_4b3b``, ``u_pcs_80b81b``
     - 5,000
     - 1,366
   * - frame match, FCS, history and records
     - ``u_frame_match``, ``u_fcs``, ``u_history``, ``u_record_builder``,
       ``u_record_fifo``
     - 3,000
     - 12,340
   * - registers
     - ``u_regs``
     - 2,000
     - 4,629
   * - capture, NCO, loop, control and crossings
     - the rest of ``u_ch0``
     - 2,300
     - 4,453
   * - channel
     - ``u_ch0``
     - 20,000
     - 38,267

Run time of a full build
~~~~~~~~~~~~~~~~~~~~~~~~

Run r9 rebuilt every stage from an empty build folder with 7 threads. Another
run shared the machine until 01:46 (through placement and global route), and
CI ran beside the ECO stage.

.. list-table:: Stage times of run r9
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min 0 s
   * - scan swap, floorplan and power grid
     - 1 min 2 s
   * - placement
     - 10 min 3 s
   * - scan stitch
     - 20 s
   * - clock tree
     - 2 min 42 s
   * - shift-mode hold
     - 1 min 18 s
   * - global route
     - 9 min 58 s
   * - detailed route
     - 43 min 11 s
   * - ECO, three rounds
     - 66 min 36 s
   * - final database, GDS and views
     - 4 min 2 s
   * - sign-off command (``-j 7``)
     - 23 min 44 s
   * - own checks and their bad inputs
     - 37 min 23 s, beside another run of the sign-off command

That is 2 h 22 min to the GDS and the views, 2 h 45 min with the sign-off
command, and 3 h 23 min with the own checks. Detailed routing and the ECO rounds, two of which route
again, take more than three quarters of the time to the GDS. A round that
changes no cell skips its route.


Floorplan
---------

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um²)
     - Signal pins, all on one side edge (M4)
     - In the block
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 139
     - 10
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1556.1
     - 521
     - 2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 210
     - 4

The macros take 11,258 um². We expect about 45,000 cells after scan at about
0.15 um² each, or 6,750 um². The flops and adders alone account for
3,650 um² of that (8,000 ``SDFHx1`` at 0.365 um² and 3,600 ``FAx1`` at
0.204 um²). At 52% starting utilization, counting cells and macros, the core
is 18,008 / 0.52 = 34,600 um², which at 1.2:1 is about 204 um wide and
170 um high. The first synthesis replaces the cell estimate, and the outline
is fixed at RTL freeze.

Synthesis gives about 73,000 cells and 9,374 um² of standard cells, and
10,188 um² once the flops are swapped for scan flops. With the macros'
11,258 um² at 52%, the outline frozen with the RTL (commit 1f35455) is a die of
225.180 x 187.650 um (42,255.0 um²) around a core of 222.588 x 185.490 um
(41,287.8 um²). The die extends 1.08 um beyond the core at the north and
south edges and 1.296 um at the east and west edges, for the pins.

Channel 0 fills the south half and channel 1 the north half, mirrored about
the horizontal midline. Each channel's macros stand in a row along its
outer edge, flush with the core edge, in data-flow order from west to east:
coefficient table, pattern table, the four history banks and the two FIFO
macros at the east edge. We keep them flush because short rows beside a
macro get no tap cells. Each macro then moves outward by less than one M4
track pitch, so that its pins sit on the M4 tracks, where the router finds
access to them. Each channel's logic runs west to east in the band
between its macro row and the midline, and the AHB slave, the time stamp
counter and the clock root sit on the midline. Each half is 85 um high, so
the logic band is 38 to 51 um deep.

Every macro has its pins on one side edge on M4, so each faces its pins to
the logic that uses it. The wires leave the pins on M4 and turn along the
channel beside the macro on the vertical layers M3, M5 and M7 (pitches 36,
48 and 64 nm). An 8 um channel holds 222 + 166 + 125 = 513 tracks at full
use. That is more than three times the 139 pins of a ``fakeram_256x64`` and
about 2.5 times the 210 of the register file, but fewer than the 521 pins
of the pattern table before the straps take their share. The pattern table
therefore gets a 12 um channel (770 tracks) and the others 8 um. The M5 and
M6 straps over the macros are kept sparse so that wires can also leave over
the macro on M5 and M7, since the macros block only M1 to M4.

With one channel per macro, a row is 133.6 um of macros and 68 um of
channels, 201.6 um of the 204 um core width. The margin is small. Because
the core follows the synthesized area, the row fits only while the core is
at least 201.6 um wide, that is while the cells after scan take at least
about 6,350 um² (about 42,300 cells at 0.15 um²). If the first synthesis
comes in below that, two history banks can face one common 8 um channel
(278 pins against 513 tracks). Two such pairs shorten the row by 16 um, and
it then fits down to about 3,700 um² of cells.

As built (run p2), the cells after scan take 10,152 um², so the core is
222.264 x 185.220 um and the die 224.856 x 187.380 um, at 52.0% starting
utilization. The row fits with one channel per macro, and the spare width is
divided among the channels so that the FIFO macros sit flush with the east
edge. The macros stand at R0 in channel 0 and MX in channel 1, with every pin
edge facing west into its channel, which opens onto the logic band. The
channels carry a hard placement blockage. The macro pins sit between the M4
tracks (24 nm off at R0, 12 nm mirrored), so the router moves each macro
outward by less than one track pitch before detailed routing.

The layout picture shows three kinds of empty area inside the core, and none
of them is a clock root keep-out, since the plan has none:

.. list-table:: Empty areas in the layout picture
   :header-rows: 1
   :widths: 28 36 36

   * - Area
     - What it is
     - Why it stays
   * - West of every macro, the macro's full height
     - The pin channel, a hard placement blockage 8 um wide (12 um at the
       pattern table) plus the row's spare width
     - The macro pins leave through it (design review DR10)
   * - A 1.08 um ring round every macro
     - The macro halo, where rows are cut
     - It keeps cells off the macro edge and its pins
   * - The west and east ends of the midline, and patches along the midline
       between the two channels
     - Low density. No blockage or region is there
     - See below

The cells fill 52% of the free rows at placement (11,272 of 21,774 um² in
runs r7 and r9), and the global placer packs them to its target density of 0.60.
About a tenth of the row area is therefore left empty, and it opens where the
least logic is pulled in: at the seam between the two channels, which share
no logic, and at the ends of the midline, where only the clock and reset pins
of the side edges and their port buffers sit. ``make empty_area`` counts it as
the 5 um bins of free rows that cells fill to less than a tenth. In run
r9's final database it is 1,800 um² (8.5% of the free rows). A lower
target density fills most of it, but the ``clk_acq`` tree then comes out
unbalanced, so the target stays at 0.60. On run r7's placement inputs:

.. list-table:: Target density against empty area and clock tree spread
   :header-rows: 1

   * - Target density
     - Empty area after placement
     - ``clk_acq`` spread after the tree stage
     - ``clk_smp`` spread after the tree stage
   * - 0.60 (runs r7 and r9)
     - 1,900 um² (9.0%)
     - 52.2 ps
     - 58.1 ps
   * - 0.57 (trial)
     - 1,300 um² (6.2%)
     - 96.9 ps
     - 54.5 ps
   * - 0.55 (trial)
     - 775 um² (3.7%)
     - 151.1 ps
     - 56.9 ps

The spread is the latest less the earliest register at SS on the tree stage's
estimate, and the skew limit is 80 ps. With the registers of ``clk_acq``
spread wider, the tree builder hung 15 or 16 leaf buffers on one branch
buffer (up to 97 um across at 0.55), and the latest registers, behind its
far leaves, came 54 ps (0.57) and 89 ps (0.55) after the mean.

The ports take 130 pins on the west edge, 392 on the east edge and 135 on
the north edge. At a 48 nm M4 pitch and every second track used, the east
pins need about 38 um of the 170 um edge.

Signals use M1 to M7, and the block's pins are on M4 and M5. The grid has M1
and M2 rails, straps on M5 and M6 over rows and macros, M7 to carry vias, and
M8 and M9 for power only, with the supply pins on M9. The static IR drop limit
of 2.5% per rail is the whole block's, since the block is one level. For IR
analysis every ``fakeram_256x64`` counts 3 mW (the history banks take the
coefficient table's figure, because power is assigned by macro type) and the
other macros 1.5 mW, 39 mW of macro power in all.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in the metal layers alone. We plan for
one small fix in each sixth of a channel's logic band and two at the AHB
slave, where the register decode and the wait-state logic sit. A fix of that
size, such as a missed term in an enable or a state transition, a changed
compare bit or one more register stage, takes up to two flops, a two-way
select and a few gate terms. The kit has no mux cell, so a select is an AO22
with an inverter. Each cluster therefore holds these cells:

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - ``DFFHQNx1``
     - 2
     - state bits or a register stage
   * - ``AO22x1``
     - 2
     - two-way selects, with the inverters
   * - ``INVx1``
     - 2
     - select and polarity
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gate terms
   * - ``OA21x2``
     - 1
     - a three-input term
   * - ``XOR2x1``
     - 1
     - a compare bit
   * - ``BUFx2``
     - 1
     - a repeater for a longer new wire
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

The clusters stand 20 um from the midline in each channel's logic band, six
along the band at a pitch of one sixth of the core width (37.1 um), so that
every cell of the band lies within about 19 um east or west of one. The two
AHB clusters stand 4 um either side of the centre of the AHB slave's placed
cells. That is 14 clusters of 13 cells and a tie cell, 196 cells and 23.5 um²
(0.2% of the cell area). They are created after global placement
(``flow/spare_cells.tcl``), and detailed placement moves them to free sites
nearby. The gates and tie cells are ``dont_touch``, so that no repair pass
sizes, buffers or removes them. The flops stay free, because a ``dont_touch``
flop stops the tree builder. Each spare flop takes the clock net of the
nearest placed flop, so a fix can use it without a new clock wire, and the
tree builder balances it as a sink of that branch. Its ``D`` is tied low and
its ``QN`` is open.


Clocking
--------

``clk_smp`` enters on the west edge and runs on a trunk to the root at the
die centre, where the scan mux and the six root gates sit. The clock wires
use M5 and above. The root uses kit cells directly: ``ICGx4_ASAP7_75t_L``
for each gate, with ``scan_mode`` on its test enable, an ``AO22x2`` and an
inverter for each scan mux (the kit has no mux cell), and a
``BUFx4_ASAP7_75t_L`` as the matching delay of the always-on branch, which
the flow must keep. The clock tree stage swaps each root cell for its SLVT
twin, with the same function and footprint, and one buffer drives the root
gates and the delay, which sit side by side; both shorten every path of the
tree. ``clk_acq`` enters on the east edge and ``hclk`` on the
north edge, and both trees are small.

The limits on insertion, skew and offsets are in `Targets`_. We meet them
as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - How we meet it
   * - ``clk_smp`` insertion
     - nominal tree at most 250 ps at SS, root gates included: the mean
       arrival at the unscheduled flops as the SDC times it, derates
       included, which the clock script judges at SS
   * - skew among unscheduled flops
     - every root branch balanced to one target
   * - scheduled offsets
     - early offsets by moving a sink up its tree, late ones by delay
       buffers on a leaf net, after CTS and ahead of repair. A macro moved
       up takes a twin of the buffer that drives the net above its leaf,
       beside that buffer and on its input, so that the branch net keeps
       the loads that the tree builder balanced

Offsets are planned for four paths:

* the coefficient table read into the interpolator
* the LMS update
* the pattern table read into the 16 compares
* the descrambler's hypothesis registers

We prefer early offsets because a late one adds to the insertion. With the
nominal tree at 250 ps, a late offset of 100 ps already reaches 350 ps with
nothing left for leaf skew, so no late offset may take a flop past 350 ps.
Clocking the SRAMs early also covers most of their 50 ps input hold, which
their typical-only view keeps at the fast corner. ``flow/skew_schedule``
lists each offset with its registers, its value and the path that needs it,
and both the flow and the skew script read it.

SRAM access gates
~~~~~~~~~~~~~~~~~

Below the scheduled branches, each SRAM macro except the coefficient table
has a clock gate of its own inside its wrapper: the pattern table, the four
history banks, and the write and read clocks of both record FIFO macros, 9
gates a channel and 18 in the block. They are access gates, not idle gates.
The channel's idle gates stay at the root, ahead of every scheduled branch,
as described under `Channel control and clock gates`_. An access gate's
enable is the macro's own enable as it reaches the macro (``ce_in``, or
``wen_in`` and ``ren_in`` for the register file), so the gate passes exactly
the edges at which the macro reads or writes and the macro sees the same
accesses as without it. Its test enable is ``scan_mode``, as at the root, so
in shift mode every gated macro pin still gets the scan clock while the
enables are held off. The coefficient table is read every cycle while the
channel runs, so a gate on its enable would pass every edge. The reason for
the gates is in `Power`_.

The RTL uses the same ``trg_clock_gate`` wrapper as the root. The clock
tree stage takes each access gate's clock input off the tree before the
builder runs, as it does with the ungated macro clock pins. Afterwards each
gate gets a twin of the buffer that drives its macro's scheduled net, as an
ungated early macro does, beside that buffer and on its input, and the twin
drives the gate, which stands at the macro's clock pin. The gate is swapped
to ``ICGx8DC_ASAP7_75t_SL``, at the tree's threshold voltage. With the
macro pin (25 fF) and a short stub it takes about 30 ps at SS and 17 ps at
FF. The gate's own clock pin is 5.9 fF, seven times a ``BUFx8`` input, so it
stays off the branch nets, which keep the loads that the tree builder
balanced. Where the gate leaves the macro pin later than its scheduled net
by more than half the delay of the buffer one level up, the twin moves up
that level, except onto a root net, which the scan mux or a root gate
drives. The stage prints each gate's twin and the pin's arrival against its
scheduled net at SS, and the clock check measures the macro pins' arrivals
and offsets again, which ``flow/skew_schedule`` lists.

Before the first run we budgeted the change from the gate's delay. The
worst FF hold at a macro input in release 1.3 was +10.1 ps (a record FIFO
write data pin), so a macro that comes 10 ps late at FF takes that input to
about zero, and the flow's hold repair, with its 10 ps margin, adds the
buffers for the rest. Three trials of the tree stage on one placement set
the arrangement.

.. list-table:: Trials of the access gates' place, SRAM pin against its scheduled net at SS
   :header-rows: 1

   * - Arrangement
     - ``clk_smp`` macros
     - ``clk_acq`` macros
     - Effect on the tree
   * - ``ICGx5`` in the twin's place, or one level up
     - +10 to +31 ps
     - +17 to +51 ps
     - none seen
   * - ``ICGx8DC`` in the twin's place, or one level up
     - -8 to +14 ps
     - +17 to +36 ps
     - ``clk_smp`` spread 51.2 against 43.5 ps, ``clk_acq`` registers 63 ps
       later (gates on the scan mux's net)
   * - twin, then ``ICGx8DC`` at the pin, twin one level up
     - +9 to +16 ps
     - +15 to +24 ps
     - ``clk_smp`` spread 43.3 ps, ``clk_acq`` registers 30 ps later (twins
       on the scan mux's net)

The third arrangement is taken, with the twins kept off the root nets, so
the ``clk_acq`` read gates stay one level down and come about 36 to 40 ps
late against their scheduled net. The read side runs at 2.5 ns, so their
setup has room, and hold repair covers their inputs at FF. The ``clk_smp``
macros come 9 to 16 ps later than release 1.3 planned them, which the
pattern table's risk path and the macro inputs' hold pay for.

An access gate checks its enable against its own clock pin, which is one
or two buffer levels ahead of the macro's registers, so the enable path has
that much less time than the macro pin had. The sign-off timing runs cover
these gating checks in both modes at SS and FF.

An early launch flop makes the hold of its short paths worse at the fast
corner. Hold buffers may take 10% of the standard-cell area, which at the
estimate above is about 675 um², or room for about 9,000 cells of
``BUFx2`` size (0.073 um²).


Power
-----

Idle is both channels with ``RUN`` and ``ARM`` at 0, AHB quiet, every clock
running and the ADC data toggling. Full load is both channels locked at
750 MBd and armed, with triggers and records flowing. Idle standard-cell
power must be at most 15% of full load. Both are measured on the final
netlist with extracted parasitics at the typical corner, as the sign-off
power check measures them.

Idle power is mostly the clock that still reaches flops. Without the
``regs`` gate the register banks (600 to 1,000 flops a channel) would stay
on the free clock, putting 1,600 to 2,400 of about 8,000 sinks on the
ungated net. If the clock network takes about 55% of full-load power and the
root and trunk about 2.5%, idle then costs 13.5 to 19% of full load before
leakage, which leaves nothing for the rest. With ``regs``, about 560 sinks
stay ungated (the handshake receivers, channel control, time stamp counter,
synchronizers and reset trees), and idle comes to about 6.4% before leakage.
The 55% and 2.5% are estimates until the idle power script has run.

LVT is the main threshold voltage. SLVT may take at most 32% of the cells,
for the enclosure's thermal budget.

Full-load power and the macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full-load power must be at most 90 mW, as the sign-off power check computes
it on the workload at TT. Release 1.3 draws 123.2 mW there, 88.6 mW of it in
the macros and 34.6 mW in standard cells (run b1 in the run table).

Most of the macro power is clock pins toggling in cycles in which the macro
does nothing. The kit's views charge a macro clock pin 1.345 pJ on each edge
with no condition on the enable, so every pin costs 2.69 pJ a cycle, which
is 2.69 mW on ``clk_smp`` and 1.07 mW on ``clk_acq``. At full load every
macro is clocked in every cycle, but only the coefficient table is enabled
in every cycle. The others act in a few hundred of the 71,650 cycles of the
power window.

.. list-table:: Cycles with the access enable high in the power window of the workload (run b1)
   :header-rows: 1

   * - Macro
     - Enable
     - Channel 0
     - Channel 1
   * - coefficient table
     - ``ce_in``
     - 71,650
     - 71,650
   * - pattern table (byte offsets 0 to 63 of each frame)
     - ``ce_in``
     - 704
     - 832
   * - each history bank
     - ``ce_in``
     - 211 to 214
     - 173 to 174
   * - each record FIFO macro, write side
     - ``wen_in``
     - 257
     - 167
   * - each record FIFO macro, read side (of 28,614 ``clk_acq`` cycles)
     - ``ren_in``
     - 257
     - 167

We therefore gate every macro clock pin except the coefficient table's: the
pattern table, the four history banks, and the write and read clocks of both
record FIFO macros. That is nine gates a channel and 18 in all. Each gate's
enable is the macro's own access enable (``ce_in``, or ``wen_in`` and
``ren_in`` of the register file), so the gated pin sees an edge only in a
cycle in which the macro reads or writes, and every access behaves as
before. Each gate's test enable is ``scan_mode``, as at the root gates, and
the macro enables stay held off in shift mode. These are access gates below
the scheduled branches. The idle gating at the root of each channel's tree
does not change.

.. list-table:: Macro power on the workload at TT, release 1.3 and expected with the 18 gates (mW)
   :header-rows: 1

   * - Macros
     - Count
     - Clock pins, 1.3
     - Clock pins, gated
     - Leakage, read data nets and enables
     - IR stand-in
     - Total with the gates
   * - coefficient table
     - 2
     - 5.380
     - 5.380
     - 0.452
     - 6.000
     - 11.832
   * - pattern table
     - 2
     - 5.380
     - 0.058
     - 0.260
     - 3.000
     - 3.318
   * - history bank
     - 8
     - 21.520
     - 0.058
     - 1.033
     - 24.000
     - 25.091
   * - record FIFO macro
     - 4
     - 15.057
     - 0.064
     - 0.518
     - 6.000
     - 6.582
   * - all
     - 16
     - 47.337
     - 5.559
     - 2.261
     - 39.000
     - 46.820

The IR stand-in is the 39 mW of macro power that IR analysis assigns by
macro type (`Floorplan`_). Sign-off adds it to each macro's power as well,
so it is part of the figure that the goal applies to, and no gate changes
it. The views alone give 2.8 to 3.9 mW a macro at full load.

The gates remove 41.78 mW of the 41.96 mW on the gated pins, so we expect
the block at about 81.5 mW on the workload, 8.5 mW under the goal. The gates
hang where the 17 twin buffers that clock the early macros stand today.
Those buffers draw 0.37 mW, and we expect the standard-cell power to change
by less than that. The rest of the margin is for the gates' enable logic and
for the changes that a new placement and clock tree bring.

Two further measures were weighed against the same breakdown.

.. list-table:: Expected saving of each measure on the workload at TT (estimates)
   :header-rows: 1

   * - Measure
     - Saving
     - Decision
   * - gate the 18 macro clock pins on their access enables
     - 41.8 mW
     - taken
   * - gate the coefficient tables' clocks on symbol valid
     - 1.3 mW
     - left out
   * - hold the macros' address and data inputs while disabled (operand
       isolation)
     - under 0.01 mW in sign-off's figure
     - dropped

Symbol valid is high in 75.0% of cycles at 750 MBd, so a gate on it would
keep 4.04 mW of the coefficient tables' 5.38 mW. That gate would sit on the
early branch that the coefficient read is scheduled on, where its enable
path has the least time, and the goal is met without it.

The views charge 0.013 pJ for each transition of an address or data pin,
and sign-off charges none of it on pins that a view declares as a bus. On
the 14 gated macros those pins would come to 0.06 mW in the views, and the
cells that drive all their inputs switch 0.011 mW in all. Holding these
inputs therefore saves almost nothing, and operand isolation is not used.

Every macro figure in this section is an estimate on the kit's typical-only
views. Their clock power does not depend on the enable, which is what makes
the gates pay. A compiled SRAM whose clock power falls while it is disabled
would save less.

Idle power of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on release 1.3, the clock network takes 12.05 mW at full load,
34.8% of the standard-cell power, against the 55% assumed above. Idle
standard-cell power is 2.40 mW, 6.94% of full load.

.. list-table:: Release 1.3 at TT, standard cells and macros as OpenSTA computes them without the IR stand-in (mW)
   :header-rows: 1

   * - Part
     - Idle
     - Full load
   * - clock network
     - 1.09
     - 12.05
   * - registers
     - 0.87
     - 14.28
   * - combinational
     - 0.45
     - 8.30
   * - macro clock pins
     - 4.30
     - 47.34
   * - macro leakage
     - 2.06
     - 2.06

At idle the macro clock power is the read clocks of the four FIFO macros,
because ``clk_acq`` keeps running while ``match`` stops the write side.
With the gates, ``ren_in`` stays low while no record flows, and idle macro
power falls to the leakage. The idle limit counts standard cells only, and
the gates change their share by less than 0.1 of a percentage point.


Scan
----

The flow replaces plain flops with ``SDFHx*`` scan flops by an odb script
after synthesis, because ``scan_replace`` fails on this kit. There are 16
chains, each stitched by placement within one clock domain. At about 8,000
scan flops a chain holds about 500, which shifts in 5 us at 100 MHz.

Lockup latches are placed where a chain passes from one root branch to
another, since the branches differ by their offsets in shift as well.
Neither the lockup latches nor the reset synchronizers are scan cells. The
stages of a synchronizer are stitched in order, and no chain ends on a
synchronizer's first stage, so that the first stage drives only the second
and never a scan output. In shift mode every root gate is held open and
every SRAM enable is held off, so shifting neither writes nor reads a macro.


Targets
-------

These are the specification's limits. The port budgets are in the port table
of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup
     - met at SS with 5% OCV, in both modes
   * - hold
     - met at SS and FF, in both modes
   * - setup uncertainty
     - 25 ps on ``clk_smp``, 75 ps on ``clk_acq``, 150 ps on ``hclk``
   * - hold uncertainty
     - 8 ps
   * - clock domain crossings
     - maximum delay 1.0 ns
   * - timing-recovery loop latency
     - at most 14 cycles
   * - throughput
     - at least 750 MBd per channel (workload at 750 MBd plus 100 ppm)
   * - ``clk_smp`` insertion
     - at most 350 ps at every flop and every corner, root gates and
       offsets included
   * - skew among unscheduled flops
     - at most 80 ps
   * - scheduled offsets
     - each within 100 ps of nominal latency, listed with its path
   * - hold buffers
     - at most 10% of standard-cell area
   * - idle standard-cell power
     - at most 15% of full load
   * - Vt mix
     - SLVT at most 32% of cells
   * - outline
     - rectangle, 1.2:1, 52% starting utilization, fixed at RTL freeze
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
   * - static IR drop
     - at most 2.5% per rail
