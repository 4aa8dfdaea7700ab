Edenton-TRG interface
=====================

Edenton-TRG takes ADC samples on its west edge, sends triggers and record
streams from its east edge and is configured through an AHB-Lite slave on
its north edge. Each interface belongs to one clock domain. This page gives
what a testbench sees at the ports and registers, and the design behind it
is in :doc:`specification`.


Ports
-----

Every budget counts from the mean clock arrival at the port registers. Input
ports are driven by ``BUFx2_ASAP7_75t_R``, and outputs carry 10 fF except the
trigger outputs, which carry 20 fF. The port registers sit at their edge, so
the trigger outputs have 1000 - 550 - 25 = 425 ps for clock-to-output and
wire.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 6 12 42

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk_smp``
     - 1
     - in
     -
     - west
     -
     - 1.0 GHz sample clock, forwarded with the samples. It may stop.
   * - ``smp_rst_n``
     - 1
     - in
     - async
     - west
     -
     - ``clk_smp`` domain reset, active low
   * - ``adc0_data``
     - 64
     - in
     - ``clk_smp``
     - west
     - input 400 ps
     - channel 0 samples, eight signed bytes, byte 0 (bits [7:0]) the
       earliest
   * - ``adc1_data``
     - 64
     - in
     - ``clk_smp``
     - west
     - input 400 ps
     - channel 1 samples, as ``adc0_data``
   * - ``trig0_valid``
     - 1
     - out
     - ``clk_smp``
     - east
     - output 550 ps
     - channel 0 trigger, high for one cycle per trigger
   * - ``trig0_stamp``
     - 64
     - out
     - ``clk_smp``
     - east
     - output 550 ps
     - channel 0 trigger stamp, valid while ``trig0_valid`` is high
   * - ``trig1_valid``, ``trig1_stamp``
     - 1, 64
     - out
     - ``clk_smp``
     - east
     - output 550 ps
     - channel 1 trigger, as channel 0
   * - ``clk_acq``
     - 1
     - in
     -
     - east
     -
     - 400 MHz acquisition clock
   * - ``acq_rst_n``
     - 1
     - in
     - async
     - east
     -
     - ``clk_acq`` domain reset, active low
   * - ``rec0_data``
     - 128
     - out
     - ``clk_acq``
     - east
     - output 1.0 ns
     - channel 0 record word
   * - ``rec0_valid``
     - 1
     - out
     - ``clk_acq``
     - east
     - output 1.0 ns
     - ``rec0_data`` holds a word
   * - ``rec0_ready``
     - 1
     - in
     - ``clk_acq``
     - east
     - input 1.0 ns
     - the acquisition memory takes the word
   * - ``rec1_data``, ``rec1_valid``, ``rec1_ready``
     - 128, 1, 1
     - out, out, in
     - ``clk_acq``
     - east
     - 1.0 ns
     - channel 1 record stream, as channel 0
   * - ``hclk``
     - 1
     - in
     -
     - north
     -
     - 200 MHz fabric clock
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - north
     - input 2.5 ns
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - 1, 16, 2, 1, 3, 3, 4, 1, 1, 32
     - in
     - ``hclk``
     - north
     - input 2.5 ns
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - 32, 1, 1
     - out
     - ``hclk``
     - north
     - output 2.5 ns
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - 1
     - in
     -
     - north
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - 1
     - in
     - static
     - north
     - 5 ns in shift
     - selects ``scan_clk`` at every clock root, opens every root gate and
       holds every SRAM enable off. Held at 0 in functional mode.
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - north
     - 5 ns in shift
     - selects the scan input of every scan flop
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - ``scan_clk``
     - north
     - 5 ns in shift
     - the 16 scan chains

``scan_in`` and ``scan_out`` carry no functional data and are timed only in
shift mode. ``scan_out`` reads 0 in the RTL, because the chains are stitched
after placement. The resets ``smp_rst_n`` and ``acq_rst_n`` may be asserted at
any time and are released through their synchronizers.

Shift mode leaves every flop undefined for functional use. All three resets
(``smp_rst_n``, ``acq_rst_n`` and ``hresetn``) must therefore be asserted
before ``scan_mode`` falls and released as at power-up, and the registers
written again. The SRAM contents, the coefficient and pattern tables
included, are kept, because every SRAM enable is held off in shift mode.

The time stamp counter reads 0 while ``smp_rst_n`` is low. When
``smp_rst_n`` rises between two ``clk_smp`` edges, the counter reads 1 after
the sixth rising edge that follows and steps by one at every edge after
that. The ADC word captured at the edge after which the counter reads ``C``
has the time ``2048 * C`` for its sample 0, and the testbench converts the
reference model's stamps, which count from sample 0 of the test case, with
that ``C``.

A trigger stamp agrees with the reference model's symbol time within 128
units of 1/256 sample at 1000BASE-T1 and within 512 units at 100BASE-T1. At
100BASE-T1 the tolerance holds for frames that start 1,500 symbols (22.5 us)
or more after ``LOCKED`` rises. At
1000BASE-T1 this holds with ``PRE_ADAPT`` set as well as clear, for a
phase-detector bias of up to 3 LSB either way, because the adapting
precursor tap stays in the aligned block of 64 values that holds its
written value (``CTRL``). Software that writes tap 0 picks the block, and
the tap trims only inside it.


AHB-Lite slave
--------------

The slave serves 32-bit word accesses only. An access with ``hsize`` other
than 3'b010, with ``haddr[1:0]`` not zero, or to an address that nothing
decodes gets ERROR after two wait states, one cycle with ``hreadyout`` low
and OKAY, then the two-cycle ERROR response. ``hburst``, ``hprot`` and
``hmastlock`` are ignored, and a SEQ transfer is served like a NONSEQ one.
IDLE and BUSY transfers get a zero-wait OKAY. ERROR is the standard
two-cycle response, and a write answered ERROR changes nothing.

.. list-table:: Address map (``haddr[15:0]``)
   :header-rows: 1

   * - Range
     - Contents
     - Wait states
   * - 0x0000 to 0x3FFF
     - global registers
     - none
   * - 0x4000 to 0x7FFF
     - channel 0
     - until the channel answers
   * - 0x8000 to 0xBFFF
     - channel 1
     - until the channel answers
   * - 0xC000 to 0xFFFF
     - none, ERROR
     -

A channel access crosses to ``clk_smp`` by a toggle handshake, and
``hreadyout`` stays low until the answer returns. The round trip takes the
request register, three ``clk_smp`` synchronizer stages, a five-cycle access
sequence on ``clk_smp`` and two ``hclk`` synchronizer stages, five or six
wait states at the nominal clock frequencies (derived). The testbench must
accept any number of wait states below the time-out. A channel offset that
decodes to nothing, or a table access that the rules below refuse, is
answered ERROR by the channel after the same round trip.

A channel access gets ERROR at once, that is after two wait states (one cycle
with ``hreadyout`` low and OKAY, then the two-cycle ERROR response), while that
channel's ``clk_smp`` domain is in reset, or while its handshake is being
cleared (``DOMAIN_STATUS``). If no answer returns, the first ERROR cycle
follows the 64th ``hclk`` edge after the address phase, so a timed-out access
has 65 wait states. From three ``hclk`` cycles before that edge the channel's
handshake is cleared, through the same path that an ``hclk`` reset uses,
which works with ``clk_smp`` stopped. An answer that still arrives up to the
time-out is taken as usual. The answer and the write are decided together in
``clk_smp``, so a write answered OKAY has taken effect and a write answered
ERROR by time-out never takes effect, wherever ``clk_smp`` stops and whenever
it starts again. If ``clk_smp`` stops within two cycles of the answer, the
write lands at the second edge after the restart, before the channel serves
anything else. Until ``clk_smp`` confirms the clear, accesses to that channel
get ERROR at once, and the next access after the clear gets its own answer.

``hresetn`` qualifies the address-phase capture directly. An access in the
first cycle after ``hresetn`` rises is therefore captured, even when the
fabric drives ``hready`` high on its own. ``hreadyout`` stays low until the
slave's synchronized reset and the handshake clears have ended, and the
access is then served normally. A channel access there takes about 15 wait
states.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x45545247 ("ETRG")
   * - 0x0004
     - ``DOMAIN_STATUS``
     - RO
     - bit 0 the ``clk_smp`` domain is in reset, or a channel is still
       clearing its handshake after that reset, bit 1 the ``clk_acq`` domain
       is in reset, bit 2 channel 0's handshake is being cleared, bit 3
       channel 1's handshake is being cleared

Any other global address gets ERROR.

Channel map
~~~~~~~~~~~

Within a channel the offset is ``haddr[13:0]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x0000 to 0x0FFF
     - channel registers
   * - 0x1000 to 0x17FF
     - coefficient table
   * - 0x2000 to 0x27FF
     - pattern table
   * - any other
     - none, ERROR


Channel registers
-----------------

Every channel register is in the ``clk_smp`` domain and returns to the value
in brackets on the ``clk_smp`` reset. Bits not listed read as zero, and
writes to them are ignored. A write to a read-only register, global or
channel, is answered OKAY and changes nothing, except that a write of any
value clears a counter. An offset not listed gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - Offset
     - Name
     - Access
     - Fields [reset value]
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``RUN`` [0], [1] ``ARM`` [0], [2] ``RATE`` [0] (0 100BASE-T1,
       1 1000BASE-T1), [3] ``MAIN_TAP`` [1], [4] ``ADAPT`` [0],
       [5] ``PRE_ADAPT`` [0] (with ``ADAPT`` and ``MAIN_TAP`` 1, tap 0 adapts
       too, inside the aligned block of 64 values that holds its written
       value, so bits 15:6 stay as written)
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``LOCKED``, [1] ``BLOCK_LOCK``, [2] ``RECORD_OPEN``,
       [3] ``CLEARING`` (the RUN or ARM clear is pending or running),
       [6:4] ``HYPOTHESIS`` (bit 6 pair alignment, bit 5 inverted polarity,
       bit 4 slave polynomial)
   * - 0x008
     - ``NCO_STEP``
     - RW
     - [23:0] nominal samples per symbol, 8.16 fixed point [0x0AAAAB]
   * - 0x00C
     - ``LOOP_GAIN``
     - RW
     - [3:0] ``KP`` shift [3], [11:8] ``KI`` shift [11]
   * - 0x010
     - ``SLICER_LEVEL``
     - RW
     - [11:0] level ``A``, four times the equalized main cursor in ADC LSB
       [432]
   * - 0x014
     - ``LOCK_CFG``
     - RW
     - [7:0] ``LOCK_RUN``, correct groups for lock [64], [15:8]
       ``LOCK_ERRORS``, non-zero idle groups allowed in 256 idle groups [16]
   * - 0x018
     - ``RECORD_CFG``
     - RW
     - [1:0] ``PRE_FRAMES`` [1], [5:4] ``POST_FRAMES`` [1]
   * - 0x01C
     - ``COND_ENABLE``
     - RW
     - [15:0] one bit per condition [0]
   * - 0x020
     - ``SYMBOL_COUNT``
     - RO, a write clears
     - decided symbols [0]
   * - 0x024
     - ``FRAME_COUNT``
     - RO, a write clears
     - frames ended, good or not, aborted frames included [0]
   * - 0x028
     - ``FCS_ERROR_COUNT``
     - RO, a write clears
     - frames ended with a bad FCS, aborted frames included [0]
   * - 0x02C
     - ``TRIGGER_COUNT``
     - RO, a write clears
     - triggers given on ``trig_valid``, missed ones included [0]
   * - 0x030
     - ``TRIGGER_MISSED``
     - RO, a write clears
     - triggers that came while a record was open or the FIFO was
       flushing, and so started no record [0]
   * - 0x034
     - ``LAST_STAMP_LO``
     - RO
     - bits [31:0] of the last trigger stamp [0]
   * - 0x038
     - ``LAST_STAMP_HI``
     - RO
     - bits [63:32] of the last trigger stamp [0]
   * - 0x03C
     - ``LAST_MATCH``
     - RO
     - [15:0] match mask of the last trigger [0]
   * - 0x040 + 4k
     - ``TAP[k]``, k = 0 to ``TAPS`` - 1 (8 in the RTL for now)
     - RW, a write needs ``RUN`` at 0
     - [15:0] tap ``k``, signed Q2.13 [8192 for tap ``MAIN_TAP``, 0 for the
       others]

The reset values of ``NCO_STEP`` and ``MAIN_TAP`` suit 1000BASE-T1 at
750 MBd, while ``RATE`` resets to 100BASE-T1, so software sets the three
together before the first ``RUN``. ``NCO_STEP`` is 65536 times 8000 divided by
the symbol rate in MBd. The main tap and the first post-cursor tap are never
adapted, so software loads both.

.. list-table:: Example settings
   :header-rows: 1

   * - Link
     - Samples per symbol
     - ``NCO_STEP``
     - ``MAIN_TAP``
     - ``LOOP_GAIN``
   * - 1000BASE-T1, 750 MBd
     - 10.667
     - 0x0AAAAB
     - 1
     - 0x0B03
   * - 960 MBd
     - 8.333
     - 0x085555
     - 1
     - 0x0B03
   * - 100BASE-T1, 66.67 MBd
     - 120
     - 0x780000
     - 0
     - 0x0600

The counters are 32 bits and wrap. ``SYMBOL_COUNT`` and ``FRAME_COUNT``
count while the channel runs. ``FCS_ERROR_COUNT``, ``TRIGGER_COUNT`` and
``TRIGGER_MISSED`` count in the match logic, so they count only while the
channel is armed. The match mask in ``LAST_MATCH`` and in the record header
holds the conditions that matched the trigger frame and are enabled in
``COND_ENABLE``.

Coefficient table
~~~~~~~~~~~~~~~~~

An entry is at offset 0x1000 + 8 x phase + 4 x half. Half 0 holds taps 0 and
1 (entry bits [31:0]), half 1 taps 2 and 3 (bits [63:32]), with tap k in
entry bits [16k+15:16k]. A write of half 0
is staged, and a write of half 1 writes the half 1 data and the staged word
together into the addressed entry. The staging register belongs to no phase,
so software writes half 0 and then half 1 of the same phase. The staging
register is not reset, so after a ``clk_smp`` reset software writes half 0
before half 1. A read returns the addressed half of the entry in the SRAM.
Any access while ``RUN`` is 1 gets ERROR and changes nothing, the staging
register included.

Pattern table
~~~~~~~~~~~~~

An entry is at offset 0x2000 + 32 x offset + 4 x word, for frame offsets 0 to
63 and words 0 to 7. Word ``w`` holds entry bits [32w+31:32w]. Condition
``k`` uses value bits [16k+7:16k] and mask bits [16k+15:16k+8], and a mask
bit of 1 means compare. Writes of words 0 to 6 are staged, and a write of
word 7 writes the entry at its offset from the seven staged words and its own
data. The staging registers are not reset, so after a ``clk_smp`` reset
software writes words 0 to 6 before word 7. A read returns the addressed word
of the entry in the SRAM. Any access while ``ARM`` is 1 gets ERROR and
changes nothing.


Trigger outputs
---------------

A trigger raises ``trig_valid`` for one ``clk_smp`` cycle, with the frame's
stamp on ``trig_stamp`` in the same cycle. ``trig_stamp`` then holds until
the next trigger. ``trig_valid`` rises eight cycles after the decoder's end
strobe for the trigger frame, which itself follows the end delimiter or
terminate block by the decoder's latency. Every trigger raises
``trig_valid``, is counted in ``TRIGGER_COUNT`` and updates ``LAST_STAMP``
and ``LAST_MATCH``. A trigger that comes while a record is open (or while
the FIFO is being flushed by a reset) is also counted in ``TRIGGER_MISSED``
and starts no record. ``trig_valid`` is low while the ``clk_smp`` domain is
in reset and whenever the channel is not armed and running.


Record stream
-------------

Each channel sends its records on ``rec_data`` with a valid/ready handshake
on ``clk_acq``. A word moves on a rising edge where ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high and ``rec_ready``
low, ``rec_data`` and ``rec_valid`` hold. ``rec_ready`` may be held low for
any time, and the records then back up into the FIFO and the history. The
stream sends at most one word every three ``clk_acq`` cycles (every second
cycle for the zero words and end word that close a record cut by a
``clk_smp`` reset), so ``rec_valid`` falls between words even when
``rec_ready`` stays high. The
word layout is given in the specification's record section
(:doc:`specification`). ``rec_valid`` is low while either domain of the FIFO
is in reset and until both are out of it and the FIFO has been flushed,
except for the closing words described next.

A record that was already started on the stream when the ``clk_smp`` side
was reset is finished by the ``clk_acq`` side. It sends zero words for the
rest of the frame in progress, so the frame keeps the length in its header,
and then an end word with status 3. The stream can therefore always be
parsed by the lengths in the frame headers.


When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two AHB accesses
     - never meet, since the slave takes one access at a time. The two
       channels' handshakes are independent, and a time-out or clear on one
       leaves the other serving.
   * - coefficient table access while ``RUN`` is 1
     - ERROR, nothing changes
   * - pattern table access while ``ARM`` is 1
     - ERROR, nothing changes
   * - ``TAP`` write while ``RUN`` is 1
     - ERROR, nothing changes. A read is served at any time and returns the
       tap as LMS has left it.
   * - table access in the cycles after ``RUN`` or ``ARM`` is cleared
     - The write of ``CTRL`` is answered only after the bit has changed in
       ``clk_smp``, so the next access already sees it cleared.
   * - write of a counter in the cycle that it counts
     - the clear wins and that count is lost. Where the clear falls in the
       traffic is free.
   * - history read that meets a history write on the same bank
     - the write goes first and the read waits one cycle
   * - frame ending within a few cycles of a ``CTRL`` or ``COND_ENABLE``
       write
     - the order is free. The frame is judged by the values in ``clk_smp``
       at its end.
   * - write of ``RATE``, ``MAIN_TAP``, ``NCO_STEP``, ``LOOP_GAIN``,
       ``SLICER_LEVEL`` or ``LOCK_CFG`` while the channel runs
     - accepted and used at once, and the link may lose lock. Software
       changes them with ``RUN`` at 0.
   * - write of ``RECORD_CFG`` while a record is open
     - the record keeps the values it opened with
   * - trigger while a record is open
     - ``trig_valid`` is raised and both ``TRIGGER_COUNT`` and
       ``TRIGGER_MISSED`` count it, but no second record starts
   * - ``RUN`` or ``ARM`` cleared while a record is open
     - the record ends with status 2 once the FIFO has room. ``RECORD_OPEN``
       stays set until then.
   * - ``RUN`` or ``ARM`` set while a record is still open
     - the RUN or ARM clear waits until the end word is in the FIFO
       (``CLEARING`` is set meanwhile). Records from before arrive complete,
       followed only by new ones.
   * - ``RUN`` and ``ARM`` set in one write
     - one clear of eight cycles serves both
   * - ``ARM`` set again after disarming, with the pattern table changed
     - history and the frame index are cleared, and the next record holds
       only frames that started after the ARM
   * - ``acq_rst_n`` on a disarmed channel with records already sent
     - both FIFO pointers are cleared and the stream stays empty
   * - trigger while the FIFO is being flushed after a reset
     - as a trigger while a record is open

Resets and a stopped clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Event
     - Channel access in flight
     - Accesses while it lasts, and the first after
     - Ports and records
   * - ``smp_rst_n``
     - ERROR. Nothing of it is applied after the reset ends. A register
       write is undone by the reset in any case, but a table write that had
       already reached the SRAM stays written.
     - ERROR at once to a channel while ``DOMAIN_STATUS`` bit 0 or that
       channel's clearing bit (2 or 3) is set. Both stay set until the
       ``hclk`` side has seen the reset end and the handshake clear has
       come back. The first access after that is served normally. Global
       registers are served throughout.
     - triggers stop, registers return to their reset values, the FIFOs
       empty. A record already started on the stream ends with status 3.
   * - ``acq_rst_n``
     - unaffected
     - unaffected (``DOMAIN_STATUS`` bit 1 is set meanwhile)
     - the FIFOs empty, ``rec_valid`` is low, and the stream restarts with
       the next record header. Triggers and counters go on.
   * - ``hresetn``
     - abandoned. A write already in ``clk_smp`` may or may not take effect,
       and no later access sees its answer.
     - an access in the first cycle after the release is captured, waits
       while the handshakes are cleared, and is served normally
     - channels, triggers and records go on
   * - ``clk_smp`` stopped
     - ERROR after 65 wait states, and the handshake is cleared. The write
       of an access answered ERROR is never applied, wherever the clock
       stopped and whenever it starts again.
     - ERROR at once to that channel until ``clk_smp`` runs and confirms the
       clear. The next access then gets its own answer.
     - nothing moves on ``clk_smp``. Records already in the FIFO still go
       out.
