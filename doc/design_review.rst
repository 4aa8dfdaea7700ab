Design review
=============

The plan was reviewed against the requirements alone, before design work
started, in three passes: ordinary operation, limits and errors with mode
changes, and the budgets. Each finding below came with a concrete failing
case, and the plan now carries its fix. A second review of the plan later
worked six more cases through it. The runs named below are tests of the
top-level testbench (``+test=NAME``) unless they are called unit runs, which
belong to the unit testbenches in ``tests/unit``. The scripts are the
project's own checks beside sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - ``RUN`` and ``ARM`` are 0 at power-up, so the ``front`` and ``match``
       gates stay closed through reset and the flops behind them keep their
       power-up state. ``trig0_valid`` can start high and a random FIFO write
       pointer raises ``rec0_valid`` on garbage.
     - serious
     - Every root gate is open during its domain's reset and for the reset
       tree depth plus two cycles. Setting ``RUN`` clears the channel with
       the gates open.
     - smp_reset (pulse while both channels are idle), the four-state reset
       script, gate-level runs from random states in sign-off, unit runs
       smp_reset_idle (match) and the idle reset case of the infra bench
   * - DR2
     - A coefficient write with ``RUN`` at 0 meets a closed ``front`` gate.
       The write of phase 17 sees no clock edge and is lost, yet is answered
       OKAY. Pattern writes with ``ARM`` at 0 fail the same way.
     - serious
     - An always-on access-pending bit opens the table's gate until the read
       data is registered.
     - tables, which writes and reads back both tables in every channel
       state and checks ERROR while a table is in use, and the same rounds
       in the infra unit bench
   * - DR3
     - A stamp taken from the cycle counter at trigger time has one-cycle
       resolution, and the main-cursor wait adds a cycle. At 750 MBd the
       error spreads over 683 to 2731 units, about 1 ns.
     - serious
     - Each symbol carries its own time from stage 1, and the stamp is the
       time of the frame's first symbol.
     - workload, t1_100 and w960, which compare every stamp with the model,
       and phase_step, in which a step of two samples must move every later
       stamp by 512 units
   * - DR4
     - A 1518-byte frame fills 189 history words and leaves 6 bytes, FCS
       included, in the assembly register until the next frame arrives, 160
       cycles later or never.
     - serious
     - The last word is written padded at the frame's end, frames start on a
       word boundary, and a frame index holds start, length and status.
     - lengths, with every length modulo 8 and a trigger frame followed by
       an idle link, and the match unit run lengths
   * - DR5
     - In mid-record (write pointer 45, read pointer 41), ``smp_rst_n`` alone
       zeroes the write pointer and the read side sees 215 stale entries.
       ``acq_rst_n`` alone resends words 0 to 44 with no header.
     - serious
     - Each reset is synchronized into the other domain and both pointers
       clear together. ``rec_valid`` stays low until both sides are out of
       reset, and a record already on the stream is closed with a marked
       end word.
     - smp_reset and acq_reset in mid-record, each with an access in the
       first cycle after the reset, and the match unit runs smp_reset,
       acq_reset and reset_stress
   * - DR6
     - A write request is in flight when ``smp_rst_n`` clears the answer
       toggle. The write is answered ERROR but applied after the reset. A
       short ``hresetn`` after an odd number of accesses leaves the toggles
       unequal and a phantom access runs.
     - serious
     - Both toggles clear on either side's reset. The ``hclk`` side answers
       ERROR until it has seen the ``clk_smp`` reset end, from a stretched
       status.
     - smp_reset and hclk_reset during an access, checking that no write
       answered ERROR is applied, and the infra unit bench's reset cases
       (including a one-cycle ``hresetn`` after an odd number of accesses)
   * - DR7
     - ``ARM`` is cleared while a record is sent. ``match`` closes and the
       builder stops with no mark, then appends unrelated frames after the
       next ARM.
     - serious
     - Stop or disarm closes the record with a marked end word, and a
       record-busy bit keeps ``match`` open until then.
     - restart, clearing ``ARM`` and in another case ``RUN`` in
       mid-record, and the match unit run disarm
   * - DR8
     - A late offset of 100 ps on a nominal tree of 280 ps gives 380 ps, over
       the 350 ps insertion limit.
     - serious
     - Nominal tree at most 250 ps at SS, early offsets preferred, and no
       late offset may take a flop past 350 ps.
     - ``scripts/clock_check`` at SS, TT and FF on the final design of run
       r9: 294.5 ps insertion and 67.0 ps ``clk_smp`` skew at SS, offsets
       from -16.3 to +14.8 ps, and a nominal tree of 247.7 ps at SS (the
       mean at the unscheduled flops with the SDC's derates, judged against
       250 ps; 235.9 ps without them). The root cells at SLVT and one root
       buffer ahead of the root gates took 28 ps off the tree
   * - DR9
     - The register banks on the free clock put 1,600 to 2,400 of 8,000
       sinks on the ungated net, so idle costs 13.5 to 19% of full load
       before leakage.
     - serious
     - A third root gate per channel, ``regs``, opens only for an access and
       during reset. About 560 sinks stay ungated.
     - ``scripts/idle_power`` on the final layout of run r9: idle
       standard-cell power 2.449 mW against 34.456 mW at full load, 7.11%
   * - DR10
     - The pattern table has 521 pins on one edge, and an 8 um channel holds
       513 tracks on M3, M5 and M7 at full use.
     - serious
     - The pattern table's pin channel is at least 12 um, and straps over
       the macros are sparse so wires can leave on M5 and M7. The M5
       straps over the macros were later set to a 2.16 um pitch for the
       static drop (4.93% in run r2), and M7 stays at 10.8 um.
     - global route in runs r1, r2 and r3 (no overflow, 19% of the
       resources used in r3 with the denser M5, detailed route clean), and
       the floorplan script in CI, which holds the 12 um channel

Lesser findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 24 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - LMS on the main and precursor taps lets the lock point drift
     - minor
     - main tap held, precursor adapts only with ``PRE_ADAPT``
     - workload, DSP unit runs
   * - L2
     - bytes past offset 63 were not defined
     - minor
     - stated as not compared
     - lengths, match unit run conditions
   * - L3
     - 100BASE-T1 links use either the master or the slave polynomial
     - minor
     - the hypotheses include both
     - t1_100, PCS unit run r100_slave_inverted_odd
   * - L4
     - nothing showed the pipeline near one symbol per cycle
     - minor
     - a run at 960 MBd
     - w960
   * - L5
     - history overwritten under back-pressure
     - minor
     - record closed with end status 1
     - match unit runs overwrite and index_overwrite
   * - L6
     - lock was never dropped, and a restart could keep old state
     - minor
     - lock drops on a stated error rate, and ``RUN`` restarts from a clean
       state
     - PCS unit runs r100_error_limit and r1000_idle_errors, restart
   * - L7
     - a trigger during an open record was undefined
     - minor
     - counted, and no second record
     - workload (each channel's case has a missed trigger)
   * - L8
     - an access to a stopped ``clk_smp`` hung the bus
     - minor
     - ERROR after the 64-cycle time-out
     - stopped_clock, infra unit bench
   * - L9
     - the stamp wrap was not stated
     - minor
     - about 104 days, derived in the specification
     - none, derived
   * - L10
     - the SRAMs' 50 ps input hold at the fast corner
     - minor
     - SRAMs clocked early
     - the hold area script, hold at FF in sign-off
   * - L11
     - the cell area estimate was low
     - minor
     - 0.15 um² a cell, core about 34,600 um²
     - the floorplan script after the first synthesis
   * - L12
     - the gated branches started one gate later than the always-on branch
     - minor
     - the always-on branch starts through a matching delay
     - the clock insertion and skew script
   * - L13
     - the loop latency was measured to the step register
     - minor
     - measured to the NCO position (phase) register
     - the loop latency script, DSP unit latency runs
   * - L14
     - the macro sizes and pin counts were missing
     - minor
     - added to the floorplan
     - the floorplan script


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - SR1
     - ``clk_smp`` is stopped and a write of ``ARM`` times out with ERROR,
       leaving its request toggle set. When the clock restarts the channel
       arms anyway, or a read sent first flips the toggle back and returns
       stale data with OKAY.
     - serious
     - A time-out clears both halves of the handshake through the ``hclk``
       reset path, and accesses get ERROR until ``clk_smp`` confirms the
       clear.
     - stopped_clock, with accesses before and after the clock restarts,
       and the infra unit bench's time-out cases
   * - SR2
     - A disarmed channel has both FIFO pointers at 40 and ``match`` closed.
       ``acq_rst_n`` zeroes the read pointer, but the write pointer gets no
       clock, so 40 old words go out as new records.
     - serious
     - ``match`` also opens while the ``clk_acq`` reset is seen in
       ``clk_smp`` and for its tail.
     - acq_reset on a disarmed channel with non-zero pointers
   * - SR3
     - ``RUN`` is cleared while the FIFO is full and the end word waits.
       Setting ``RUN`` again clears the builder and the write pointer, so
       the end word is lost and ``clk_acq`` sees 206 stale words.
     - serious
     - The FIFO pointers are outside the RUN clear, and the clear waits until
       the end word is in the FIFO.
     - restart, restarting with ``rec_ready`` held low
   * - SR4
     - With the first post-cursor tap adapted, LMS can cancel the
       Mueller-Muller signal at a wrong phase (a triangular pulse 0.2 symbol
       early reads zero), and a small bias walks the phase until lock is
       lost.
     - serious
     - The first post-cursor tap is held with the main tap.
     - ``model/long_run.py``: 2,000,000 symbols at 750 MBd + 100 ppm with
       ``ADAPT`` set and 3 LSB of detector bias. The phase stays 24 units
       off the model's symbol time and drifts by less than 0.2 units. With
       the first post-cursor tap adapting, this model shows only a larger
       fixed offset (34 units), not a walk. The lock_adapt run checks at the
       registers that the main and first post-cursor taps never move.
   * - SR5
     - The slave is held in reset for about three ``hclk`` cycles after
       ``hresetn`` rises. A write in the first cycle completes with OKAY
       through a fabric that drives ``hready`` high, but is never captured.
     - serious
     - ``hresetn`` qualifies the address-phase capture directly, and
       ``hreadyout`` stays low until the internal reset ends.
     - hclk_reset, with ``hready`` driven high on its own for the first
       address phase, and the same case in the infra unit bench
   * - SR6
     - After a disarm, a pattern edit and a re-arm much later, the frame
       index still holds old frames, and the next record lists them as the
       frames before its trigger. A disarm mid-frame can join two frames.
     - moderate
     - The match units are held in reset while the channel is disarmed.
       Each ARM, once any open record has closed, clears them again, and
       bytes are ignored until the next frame start.
     - restart, re-arming in the middle of a frame, and the match
       unit run disarm (re-arm with a frame tail that must be ignored)

Findings from the runs
----------------------

These came from the project's own runs after the reviews, not from reading
the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RF1
     - With ``PRE_ADAPT`` set, the adapting precursor tap lowers the
       detector's gain about fourfold. A detector bias of 3 LSB then moves
       the lock point about 171 units from the symbol time, past the stamp
       tolerance of 128 units, while decisions stay error-free.
     - moderate
     - Fixed in release 1.3 by ECO 1, metal-only on release 1.2's layout.
       While it adapts, the precursor tap steps only inside the aligned
       block of 64 values that holds its written value (specification,
       Adaptation). With the block's edge as far from the settled tap as
       it can be, a bias of 3 LSB gives a worst stamp of 102.5 units in the
       long model run, against 229 units without the bound.
     - Closed. ``make model_long_run`` runs the long model run at +3 and -3
       LSB on the released and the patched model: the released one misses
       the tolerance (229.4 and 162.1 units) and the patched one keeps it
       (49.5 and 87.3). The ``lock_adapt`` run drives tap 0 against both
       edges of its block and reads it back; it fails on the release 1.2
       RTL (``TAP[0]`` read 0x0596 against the bound 0xFFBF) and passes on
       ECO 1's.
   * - RF2
     - A restart in mid-traffic brought block lock in the middle of a frame.
       The frame's remaining data blocks were counted as idle errors, so
       descrambler lock dropped and block lock fell with it, again and
       again.
     - serious
     - Only idle blocks and control blocks of unknown type count idle
       errors.
     - smp_reset (restart of channel 0 after a reset in mid-record) and the
       PCS unit case with block lock inside a frame
   * - RF3
     - ``clk_smp`` stops 12 to 14.5 ns after the address phase of a write to
       ``COND_ENABLE``. The access times out with ERROR after 65 wait states,
       yet the request had already entered the ``clk_smp`` synchronizer, and
       the write lands on the first edge after the clock starts again. With
       the clock restarted about 55 to 66 ``hclk`` cycles after the address
       phase, the write lands and the answer is still ERROR, because the
       write took effect two edges before its acknowledge. Tap and table
       writes, which take their own strobe, fail the same way. The interface
       says that a timed-out access never takes effect.
     - moderate
     - Fixed in the RTL. The acknowledge flop alone decides an access, and
       every kind of write lands two edges after it flips, from strobes that
       no clear can stop. The handshake clear blocks the flip at once through
       its reset synchronizer, and ``hclk`` raises it three cycles before the
       time-out, so the time-out answers ERROR only for an access that can
       no longer be acknowledged (specification, Register access handshake).
       The unit sweep (``make -C tests/unit/infra sweep``, 10,376 cases over
       the stop time, the restart time and four kinds of write on both
       channels) gave 2,040 writes answered ERROR that landed on the frozen
       RTL and none after the fix.
     - Closed. The ``stopped_clock`` run stops the clock across the access
       and restarts it across the time-out for register, tap and table
       writes on each channel (648 cases). It failed with 128 misses on the
       release 1.0 RTL and passes on the fixed RTL.

Review of the first ECO plan
----------------------------

A functional ECO on a released layout was planned for RF3 and reviewed
against the requirements, the interface, the released RTL, flow and sign-off
configuration, and the sign-off command's documentation. A clean rebuild of
release 1.0 then missed setup by 3 ps, so RF3 was fixed in the RTL of
release 1.1, which also took ER2 and ER3. ER1, ER4 and ER5 apply to the
first ECO on a released layout, which is ECO 1 (RF1, release 1.3). The
ECO's files named below are at release 1.3's commit. From release 1.4 on
the fix is in the RTL and the ECO's files have left the main line.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ER1
     - The ECO's sign-off configuration reads the block's design file, which
       names the released RTL and bench. ``rtl`` then compares the changed
       netlist with the unfixed RTL and fails, and ``bench``, ``coverage``
       and ``mutants`` judge the released design instead of the fix.
     - serious
     - The ECO has its own design file (``eco/design.json``), which names
       the patched RTL and bench that ``make`` builds from ``eco/rf1.patch``
       in ``build/eco1/src``. The own RTL checks (four-state reset, loop
       latency) read the patched copy too.
     - ``design`` and ``bench`` of both configurations in CI, and the ECO
       configuration's sign-off (run record r16)
   * - ER2
     - A new RF3 run and a shift-mode run make fourteen bench runs, and
       white-box checks reach inside the design. Sign-off allows twelve
       runs at the ports, so ``design`` fails in CI, and gate-level runs
       lose the hierarchy's names.
     - serious
     - The RF3 cases joined the ``stopped_clock`` run, and the rules that
       the mutants broke became assertions in the RTL, which sign-off allows
       and draws no mutant from.
     - ``design`` and ``bench`` of release 1.1 (run r11) and of every
       configuration since
   * - ER3
     - The write takes effect two ``clk_smp`` edges before its acknowledge,
       so a restart a few ``hclk`` cycles before the time-out lands the
       write while the answer is ERROR, and table words take another strobe.
       A fix that blocks only register writes while the clear is raised
       passes a sweep of the stop time alone.
     - serious
     - The sweep covers the stop time across the access, the restart time
       across the time-out, and register, tap and table writes on each
       channel. The fix decides the write and its answer once (RF3).
     - The extended ``stopped_clock`` run, which failed on release 1.0 and
       passes from release 1.1 on
   * - ER4
     - Gate and net names differ between two syntheses, and the released
       database adds scan flops, the clock tree and about 3,600 hold
       buffers. A diff of the two netlists marks most of the design as
       changed.
     - serious
     - The change is taken from the RTL diff. For ECO 1 it is two spare
       cells reconnected to nets found from the changed registers' fan-in
       (``eco/rf1_edit.tcl``), and the patched RTL is synthesised with the
       flow's settings, so that ``equiv`` compares the changed database
       with it.
     - The frozen check's cells added, removed, moved and resized (all 0)
       and ``equiv`` of the ECO configuration (run record r16)
   * - ER5
     - A detailed route on the routed database moves neighbouring nets and
       the clock trunks. The frozen net count then exceeds any honest bound,
       and a moved trunk can take untouched paths past release 1.2's
       +37.2 ps setup and +9.8 ps FF hold margins.
     - serious
     - Only the changed nets are routed, in a scratch database in which
       every other net is held as fixed shapes (``eco/rf1_route.py``).
       Clock arrivals and worst paths are compared with the released
       database before any repair.
     - The goal of at most 8 nets rerouted, and the comparison of clock
       arrivals and slacks with release 1.2 in run record r16


Review of the release 1.4 power plan
------------------------------------

Release 1.4 puts a clock gate ahead of each SRAM macro that is not accessed
every cycle, because the kit's macro views charge the clock pin on every
edge whatever the enable holds. The plan was reviewed in one pass against
the requirements, release 1.3's RTL, constraints and clock tree script, the
kit's macro and clock gate views, and the sign-off command's documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PR1
     - The tree stage disconnects every macro clock pin before the builder
       runs and hangs it on a register leaf afterwards. A macro behind a
       gate has no register on its old net, so the stage stops. Hung in the
       twin's place, an ``ICGx4`` at LVT takes 52 to 82 ps at SS against 25
       to 49 ps for the SLVT twin, so each gated macro comes 16 to 48 ps
       late at SS and 6 to 21 ps at FF. Release 1.3's worst FF hold at a
       macro pin is +10.1 ps, so the history and FIFO inputs go negative,
       and the pattern table, early for its risk path, turns late.
     - serious
     - The tree stage takes each access gate's clock input off the tree.
       Afterwards the twin stands where it stood in release 1.3 and drives
       the gate, ``ICGx8DC`` at SLVT (the tree's threshold voltage, sized
       for one pin), which stands at the macro's clock pin, so the branch
       nets keep their balanced loads. The twin moves one level up where
       that is nearer the planned arrival, never onto a root net. Three
       trials on one placement set this (specification, SRAM access gates,
       with the budget made before the first run). The clock check measures
       the macro offsets again at SS and FF.
     - The tree stage's log of each gate's place, the clock check's offsets
       with their paths, and FF hold at every macro pin against release 1.3
       (run records r17 and r18)
   * - PR2
     - In shift mode ``scan_mode`` is 1, so a gate whose enable is
       ``enable & ~test_mode`` and whose test enable is tied low passes no
       rising edge. The 18 gated macro clock pins then have no clock in
       shift, which the constrained check lists.
     - serious
     - Each access gate's test enable is ``scan_mode``, as at the root. The
       macro enables stay held off in shift, so shifting neither reads nor
       writes a macro.
     - Sign-off timing and the constrained check in shift mode (runs r17 and r18),
       and the wrappers' shift assertions in every bench run
   * - PR3
     - The plan put 39 mW of macro power in pin toggles. The read data pins
       carry no internal power in the views, and every other input toggling
       every cycle gives at most 20.4 mW, so operand isolation recovers
       almost nothing, and the first target of 95 mW was not derived from
       the measures.
     - serious
     - The breakdown by macro, pin class and standard-cell group comes
       first, with each macro's enable count on the workload, and the
       target of at most 90 mW is derived from it (specification, Power).
       Operand isolation is not taken.
     - Run record b1 (breakdown on release 1.3's database) and sign-off
       power on the workload against the goal (runs r17 and r18)
   * - PR4
     - The coefficient table's enable is constant while the channel runs,
       so the reason to leave it ungated is not the NCO address but the
       early gate's enable path and the small gain (about 1.3 mW on symbol
       valid).
     - lesser
     - The coefficient table keeps its free clock. Its wrapper has no gate
       (``ACCESS_GATE`` is 0), and the specification gives the reason.
     - Specification, Power; run record b1
   * - PR5
     - Frame match reads the pattern table only at byte offsets 0 to 63 of
       each frame, so it is idle for most of a long frame, which the plan's
       access count left out.
     - lesser
     - The pattern table's gate takes its enable as it is, so the gate
       follows the reads.
     - Enable counts on the workload in run record b1
   * - PR6
     - The requirements place each channel's idle gates at the root of its
       tree. Gates inside the wrappers below the scheduled branches must be
       stated as access gates, with the margin on their enable paths.
     - lesser
     - The specification's Clocking section states them as access gates
       below the scheduled branches and gives their enable paths' margin.
     - Specification, SRAM access gates; gating checks in sign-off timing
       (runs r17 and r18)
