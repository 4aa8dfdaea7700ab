c2: tree stage trials of the SRAM access gates
==============================================

The access gates of release 1.4 sit between the clock tree and each gated
macro's clock pin, so the tree stage has to hang them after the tree is
built. These trials ran the tree stage alone on one placed database to find
where the gates stand before the full run (r17).

Source and inputs
-----------------

* Placed database: ``make stitch NUM_CORES=7`` of the release 1.4 RTL at
  commit f5cb703 in the main build folder. Run r17 placed the same sources
  at the same thread count and came to the same tree-stage figures for the
  arrangement that both ran.
* Each trial runs ``flow/cts.tcl`` at 7 threads. Figures are the tree
  stage's own: SS and FF, the SDC's 5% derates, parasitics estimated from
  placement (``reports/7_cts_insertion.rpt``, ``reports/7_cts.rpt``), and
  the stage's log line for each gate, which gives the macro pin's arrival
  against the arrival of its scheduled net at SS.
* Release 1.3's tree stage (run r15) is the reference: ``clk_smp``
  registers 245.9 to 289.4 ps (spread 43.5, mean 263.2), ``clk_acq``
  registers mean 218.6 ps, 3,031 hold buffers.

Trials
------

.. list-table:: Tree stage of each arrangement (SS, ps)
   :header-rows: 1

   * - Trial
     - Arrangement
     - Gated ``clk_smp`` pins against their scheduled net
     - Gated ``clk_acq`` pins
     - ``clk_smp`` registers, spread / mean
     - ``clk_acq`` registers, mean
     - Hold buffers
   * - t1
     - ``ICGx5`` at SLVT where the twin stood, one level up if nearer
     - +27 to +54 at the twin's place, +10 to +33 one level up
     - +34 to +51
     - stopped after the gates were hung
     - stopped
     - stopped
   * - t2
     - ``ICGx8DC`` at SLVT where the twin stood, one level up if nearer
     - -8 to +14
     - +17 to +36 (on the scan mux's net)
     - 51.2 / 267.4
     - 282.0
     - 3,029
   * - t3
     - twin buffer where it stood, ``ICGx8DC`` at the macro pin, twin one
       level up if nearer
     - +9 to +16 (all one level up)
     - +15 to +24 (twins on the scan mux's net)
     - 43.3 / 266.1
     - 248.5
     - 2,287
   * - r17
     - as t3, twins kept off root nets
     - +9 to +16
     - +37 to +40 (one level down)
     - 43.3 / 266.1
     - 226.9
     - 2,292

Diagnosis
---------

In t1 the gate drove the wire from the twin's place to the macro, which
adds 10 to 30 fF to the pin's 25 fF. ``ICGx5`` takes 47 ps at SS with 30 fF
and 73 ps with 60 fF, against 27 to 57 ps for the twin buffers, so every
gated pin came 27 to 54 ps late, and one level up still 10 to 33 ps late.
The stage was stopped there.

``ICGx8DC`` takes 30 ps at 30 fF and 46 ps at 60 fF, as a ``BUFx8`` does,
and t2 brought the ``clk_smp`` pins within 14 ps of plan. But its clock pin
is 5.9 fF, seven times a ``BUFx8`` input, and in t2 it hung on branch nets
that the tree builder had balanced without it. The ``clk_smp`` spread rose
from 43.5 to 51.2 ps, and the four read gates, one level up on the
``clk_acq`` root net, loaded the scan mux (an ``AO22x2``) so that every
``clk_acq`` register came 63 ps later.

In t3 the twin of release 1.3 stays where it stood and drives the gate,
which stands at the macro pin with a short stub, so each branch net carries
one buffer input as before. The ``clk_smp`` spread went back to 43.3 ps.
Every twin moved up a level, and the pins came 9 to 16 ps late at SS. The
four ``clk_acq`` read twins went up onto the scan mux's net, and the
``clk_acq`` registers were still 30 ps late. Run r17 keeps twins off root
nets, which leaves those four gates one level down, 37 to 40 ps late
against their scheduled net on a 2.5 ns clock, and brings the ``clk_acq``
registers to 226.9 ps.

What was not tried: moving a twin two levels up, which would bring the
``clk_smp`` pins nearer plan, and a gate size between ``ICGx5`` and
``ICGx8DC``.
