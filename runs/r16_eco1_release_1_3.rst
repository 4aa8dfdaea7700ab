r16: ECO 1, the fix for design review RF1 on release 1.2's layout
=================================================================

Run r16 is ``make eco1_signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7`` in a
clean clone of commit 0895124 inside the project folder. Its ``build/flow``
is run r15's build folder (:doc:`r15_rebuild_1_2`), whose databases equal
release 1.2's, and ``build/eco1`` started empty. ``make`` found every stage
of release 1.2 up to date by its content stamps and ran only the ECO's
stages and sign-off. It started once r15 had written its GDS, beside r15's
sign-off, and no router ran beside it.

The change
----------

``eco/rf1.patch`` bounds the precursor tap to the aligned block of 64 values
that holds its written value (specification, Adaptation). The carry into bit
6, which the step logic already forms for bit 6's next state, becomes one
more term of the net that lets tap 0 step. Synthesis left the two channels
with opposite polarities, so channel 0 takes an ``AO22x1`` spare used as an
OR and channel 1 an ``OA21x2`` spare used as an AND, both from the spare
cluster ``*_1`` beside the equalizer (about 3 um and 6 um from the gates
they join):

.. code-block:: text

   rf1_edit: _118186_/B from _059062_ to eco_rf1_ch0_step
   rf1_edit: _118177_/B from _059062_ to eco_rf1_ch0_step
   rf1_edit: spare_ch0_1_8/A1 to _059062_            (A2 too)
   rf1_edit: spare_ch0_1_8/B1 to _059101_            (B2 too)
   rf1_edit: spare_ch0_1_8/Y drives eco_rf1_ch0_step
   rf1_edit: _123167_/D from _063149_ to eco_rf1_ch1_step
   rf1_edit: spare_ch1_1_9/A1 to _063149_            (A2 too)
   rf1_edit: spare_ch1_1_9/B to _063186_
   rf1_edit: spare_ch1_1_9/Y drives eco_rf1_ch1_step
   rf1_edit: 8 nets to route: _059062_ _059101_ eco_rf1_ch0_step spare_ch0_1_low _063149_ _063186_ eco_rf1_ch1_step spare_ch1_1_low

Before the ECO was written, a bit-parallel simulation of the two cones from
the kit's Liberty functions (65,536 vectors a channel, biased towards low
bits all ones or all zeros) matched the patched rule on every bit of tap 0's
next state, with about 500 blocked steps a channel, and missed on about
1,800 bits when checked against a block of 128. It was a scratch check; the
proof is sign-off's ``equiv`` and ``rtl`` below.

Route
-----

The eight nets were routed in a scratch database with every other net held
as fixed shapes. The router's own checker on the edited database then found
three corner-spacing markers between new and held wires, which the router
does not see against fixed shapes:

.. code-block:: text

   rf1_route: Corner Spacing on M2 at 58.5640 73.0620 between spare_ch0_1_low net5465
   rf1_route: Corner Spacing on M3 at 55.3140 116.7710 between _048261_ _063186_
   rf1_route: Corner Spacing on M3 at 60.3540 116.8130 between net5168 _063149_
   rf1_route: attempt 1, 3 markers on the changed nets
   rf1_route: attempt 2 clean

The second attempt had a 15 nm obstruction around each marker. An earlier
trial on run r13's database, before the check existed, failed sign-off's
routing check on two of these markers, and a trial with 60 nm obstructions
left the router a spacing violation against its own obstruction at the tie
net's pin. The eight nets total 66 um (23 um on M2, 25 on M3 and 16 on M4) with 177
vias.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS edenton_trg_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At the release commit 8c861f6, ``signoff run
signoff/edenton_trg_eco1.toml --release -j 10`` on r16's build gave
``SIGNOFF PASS edenton_trg_eco1: 30 passed`` (not applicable: antenna,
rebuilt, levels, faults), with lock, record (18 of 18) and mutants passing.

In r16 itself the record check wrote the configuration's 16 figures to
``runs/signoff.csv`` and compared none. The lock check passed. Every own
check passed on the ECO's database and netlist, and the RTL checks on the
patched copy: four-state reset 0 unknown samples, loop latency 12 cycles
(RTL and netlist), clock check (insertion 263.3 / 204.0 / 174.0 ps, tree
246.9 ps, skew 34.1, 18.3 and 7.0 ps at SS), hold buffers 2.40%, SLVT
5.80%, scan shift through 16 chains of 11,257 flops, idle power 6.94%.

.. list-table:: Frozen check against release 1.2's final database
   :header-rows: 1

   * - Kept
     - Result
   * - ports, pins, pin order, outline
     - 0 changes
   * - placement, clock tree
     - 0 changes
   * - base layers (cells and fill in their places)
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals: 0)
   * - nets rerouted
     - 8 (goal: at most 8)

``equiv`` proved 11,282 registers and 422 outputs equal to the patched
RTL's synthesis, and ``rtl`` 11,528 registers equal to the patched RTL.
The bench passed its twelve runs, coverage is 97.8% of lines and 96.4% of
branches, and mutants caught 28 of 30 and 17 of 20 with release 1.2's
survivors (25, 29, 91, 92, 103), since the draw did not change.

Against release 1.2
-------------------

``make eco1_compare`` read both databases with their SPEF and both
sign-off reports (r15's for release 1.2):

.. code-block:: text

   clock pins in both: 22654, in one only: 0
   clock      corner   pins  moved  largest (ps)
   clk_acq    slow      366      0          0.00
   clk_smp    fast    10812      0          0.03
   clk_smp    slow    10812     29          0.05
   hclk       slow      149      0          0.00

.. list-table:: Worst slack by mode and corner, sign-off figures (ps, removal
   and output checks included)
   :header-rows: 1

   * - Check
     - r13 and r15
     - r16
     - Worst path in r16, the same as in r15
   * - setup func SS / TT / FF
     - +37.2 / +243.8 / +293.5
     - +37.2 / +243.8 / +293.4
     - ``u_ch1.u_record_builder.index_busy`` to ``fifo_data[35]`` (SS);
       ``u_ch0.trig_stamp[61]`` to ``trig0_stamp[61]`` (FF)
   * - hold func SS / TT / FF
     - +25.3 / +16.4 / +9.8
     - +25.4 / +16.4 / +9.8
     - ``scan_in[6]`` into ``u_ch0.u_capture.count[38]`` (SS); removal of
       ``u_h_reset_sync.stage[1]`` (TT); ``hwdata[27]`` to
       ``u_ahb.req_wdata[27]`` (FF)
   * - setup shift SS / TT / FF
     - +4115.1 / +4329.4 / +4445.1
     - +4115.0 / +4329.6 / +4444.8
     - ``haddr[10]`` to ``u_ahb.hrdata[17]``
   * - hold shift SS / TT / FF
     - +7.0 / +10.9 / +10.0
     - +6.9 / +11.1 / +10.0
     - removal of ``u_smp_reset_sync.stage[0]`` from ``smp_rst_n`` (SS, TT);
       ``u_ch1.u_history.entry_start[2][8]`` to ``[2][11]`` (FF)

Every one of the 48 slack items kept its path and moved by at most 0.3 ps,
so no repair was needed and none was run. The changed paths themselves have
room: through ``eco_rf1_ch0_step`` +163.5 ps setup at SS and +108.7 ps hold
at FF, through ``eco_rf1_ch1_step`` +292.9 and +117.4 ps (the ECO's final
stage, ``reports/rf1_final_paths.rpt``). The stage report of the ECO's
database (worst slack and TNS by group and corner, cells, hold buffers)
equals r13's final one line for line.

Hand-off
--------

``make eco1_handoff RUN=r16`` passed (14 files). Against r15's hand-off,
the LEF and the skew schedule are byte-equal; the GDS, netlist and SPEF are
new; no timing table of the four Liberty views moved by more than 0.02 ps
(``scripts/handoff/lib_compare.py``, which reports 2,570 moved tables when
given the SS and FF views, so it tells them apart); the SDCs name another
reference register for ``clk_smp`` in ``func`` and ``scan_clk`` in
``shift``, within 0.2 ps of the old one. A second ``make eco1_handoff
RUN=r16`` at the release commit 8c861f6 (``runs/r16_handoff_MANIFEST``)
wrote the same files but for the integration notes and the FF ``func``
view, whose lines are the same in another order: the two timing groups of
``acq_rst_n`` again, as between runs r13 and r15.

Time
----

The ECO took 5 min 47 s to its GDS: the edit 3 s, the route 3 min 26 s in
two attempts of about 1 min 45 s (DEF read and hold, route, copy, check),
the final views 2 min 6 s and the GDS 10 s. The synthesis of the patched
RTL took 2 min 52 s and the sign-off 33 min 35 s, beside r15's.

Not checked: the sign-off's DRC deck ran on 88 of the die's 437 windows, as
for release 1.2 (the check's sampling), so the deck itself may not have
covered the two changed sites. The routing check, which passed, ran the
router's checker on the routed nets. Clock arrivals were compared for the
``func`` clocks only; ``scan_clk``'s are covered by the shift-mode slacks.
