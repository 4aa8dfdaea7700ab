Integration notes
=================

The acquisition ASIC carries two copies of Edenton-TRG, one for each channel
pair. Each copy is one flat hard block with its clock trees, power grid and
scan chains inside, and the chip reaches it only through its pins. The block
is signed off alone in both modes, ``func`` and ``shift``, at SS, TT and FF,
and the port budgets below are what the chip has to meet at those pins.

The figures come from run r18, the run of release 1.4. It built the block
from an empty build folder to the GDS (``make gds``) and then ran ``make
signoff`` on that build, which gave SIGNOFF PASS with every own check
passing. The GDS was built at commit 12cfe86 and sign-off ran at commit
598c520, whose RTL, flow and constraints are the same. Release 1.4 is a new
layout (`Changes from release 1.3`_). Each table names the run and the tool
behind its figures, and a table that run r18 left as it was in release 1.3
says so in its caption. The abstract LEF is written by ``make handoff``
with the other views. What these notes say of it was checked on an abstract
written the same way from run r18's final database, which has the size
(106,139 bytes), the pins and the blockages of run r7's. The sections on
earlier releases keep the figures of their own runs. Limits are the
specification's (:doc:`specification`, Targets), and the ports and registers
are specified in :doc:`interface`.


Outline
-------

The outline was fixed at RTL freeze. Channel 0 fills the south half and
channel 1 the north half, each with its eight SRAM macros along its outer
edge, and the clock root and the AHB slave sit on the horizontal midline (y =
93.825 um).

.. list-table:: Outline (run r18, ``3_floorplan.odb``)
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Source
   * - die
     - 225.180 x 187.650 um (42,255.0 um²)
     - sign-off
   * - core
     - 222.588 x 185.490 um (41,287.8 um²)
     - sign-off
   * - core inset from the die edge
     - 1.296 um west and east, 1.080 um south and north
     - ``flow/settings.tcl``
   * - aspect ratio, starting utilization
     - 1.200:1, 52.07%
     - ``3_floorplan.odb``, with the cells counted as ``make
       check_floorplan`` counts them (no taps or endcaps)

The die and the core are the same in run r18 as in release 1.3. Only the
starting utilization differs from run r13's 52.05%, because the scan netlist
of release 1.4 has about 9 um² more cell area, while the core still rounds to
the same 687 rows.

The abstract LEF blocks all layers from M1 to M9 over the outline, apart from
a strip 0.373 um high along the south edge (run r7's LEF, and the abstract
of run r18's final database). The chip therefore
routes no wire across the block.


Signal pins
-----------

Signal pins sit on three edges: on M4 along the west and east edges and on M5
along the north edge. The south edge has none. Each pin is 0.084 um deep and
0.024 um wide, touches the die edge, and has its centre on a track of its
layer, 0.012 um plus a multiple of 0.048 um from the south edge (M4) or the
west edge (M5). Neighbouring pins are at least 0.096 um apart.

Channel 0's ports use the south part of the west and east edges and channel
1's the north part. The clock and reset of each side edge sit at the midline,
level with the clock root. The AHB ports use the middle half of the north
edge, and the scan ports may use any part of it. Within these regions the
flow's pin placer chose the positions, and no bus is in bit order. The second
table gives the order.

.. list-table:: Signal pins (run r18, ``3_floorplan.odb``, the same as in
   release 1.3). Centres in um, y from the south edge on the west and east
   edges, x from the west edge on the north edge
   :header-rows: 1
   :widths: 30 8 8 10 10 34

   * - Ports
     - Edge
     - Layer
     - From
     - To
     - Note
   * - ``adc0_data[63:0]``
     - west
     - M4
     - 83.772
     - 89.820
     -
   * - ``clk_smp``
     - west
     - M4
     - 93.756
     -
     -
   * - ``smp_rst_n``
     - west
     - M4
     - 93.852
     -
     -
   * - ``adc1_data[63:0]``
     - west
     - M4
     - 97.884
     - 103.932
     -
   * - ``trig0_valid``
     - east
     - M4
     - 71.292
     -
     -
   * - ``trig0_stamp[63:0]``
     - east
     - M4
     - 71.388
     - 77.436
     -
   * - ``rec0_valid``
     - east
     - M4
     - 77.532
     -
     -
   * - ``rec0_ready``
     - east
     - M4
     - 77.628
     -
     -
   * - ``rec0_data[127:0]``
     - east
     - M4
     - 71.196
     - 89.820
     - bit 123 at 71.196, the others from 77.724
   * - ``acq_rst_n``
     - east
     - M4
     - 93.756
     -
     -
   * - ``clk_acq``
     - east
     - M4
     - 93.852
     -
     -
   * - ``trig1_stamp[63:0]``
     - east
     - M4
     - 97.884
     - 116.220
     - mixed with ``rec1_data``
   * - ``trig1_valid``
     - east
     - M4
     - 99.420
     -
     -
   * - ``rec1_ready``
     - east
     - M4
     - 105.948
     -
     -
   * - ``rec1_valid``
     - east
     - M4
     - 111.228
     -
     -
   * - ``rec1_data[127:0]``
     - east
     - M4
     - 98.364
     - 116.508
     - mixed with ``trig1_stamp``
   * - ``haddr[15:0]``
     - north
     - M5
     - 111.324
     - 121.788
     - in three groups: 4 bits from 111.324, 11 bits from 113.532 and
       bit 0 at 121.788
   * - ``scan_clk``
     - north
     - M5
     - 111.708
     -
     -
   * - ``scan_out[15:0]``
     - north
     - M5
     - 111.804
     - 113.436
     - two groups of eight, with ``scan_en`` and ``scan_mode`` between
   * - ``scan_en``
     - north
     - M5
     - 112.572
     -
     -
   * - ``scan_mode``
     - north
     - M5
     - 112.668
     -
     -
   * - ``hclk``
     - north
     - M5
     - 114.588
     -
     -
   * - ``hrdata[31:0]``
     - north
     - M5
     - 114.684
     - 117.660
     -
   * - ``hready``
     - north
     - M5
     - 117.756
     -
     -
   * - ``hreadyout``
     - north
     - M5
     - 117.852
     -
     -
   * - ``hresetn``
     - north
     - M5
     - 117.948
     -
     -
   * - ``hresp``
     - north
     - M5
     - 118.044
     -
     -
   * - ``hsel``
     - north
     - M5
     - 118.140
     -
     -
   * - ``hsize[2:0]``
     - north
     - M5
     - 118.236
     - 118.428
     -
   * - ``htrans[1:0]``
     - north
     - M5
     - 118.524
     - 168.060
     - ``htrans[1]`` at 118.524, ``htrans[0]`` at 168.060
   * - ``hwdata[31:0]``
     - north
     - M5
     - 118.620
     - 121.596
     -
   * - ``hwrite``
     - north
     - M5
     - 121.692
     -
     -
   * - ``hprot[3:0]``
     - north
     - M5
     - 168.156
     - 168.444
     - read by no logic
   * - ``hmastlock``
     - north
     - M5
     - 168.540
     -
     - read by no logic
   * - ``hburst[2:0]``
     - north
     - M5
     - 168.636
     - 168.828
     - read by no logic
   * - ``scan_in[15:0]``
     - north
     - M5
     - 222.972
     - 224.412
     -

Every pin has the same position as in runs r7 and r13, and the databases
after global routing (``8_grt.odb``) and at the end (``10_final.odb``) of run
r18 hold the same pins.

The slave serves each beat as a single transfer. ``hburst``, ``hprot``,
``hmastlock`` and ``htrans[0]`` therefore reach no logic, and the pin placer
put them at the east end of the AHB region.

.. list-table:: Bit order along the edge (run r18, ``3_floorplan.odb``, the
   same as in release 1.3), from south to north on the west and east edges
   and from west to east on the north edge
   :header-rows: 1
   :widths: 22 78

   * - Bus
     - Bits in order
   * - ``adc0_data[63:0]``
     - 0 34 57 32 25 8 55 31 27 23 19 15 11 7 61 58 54 50 47 44 41 39 36
       33 30 28 56 22 1 17 14 46 9 40 63 35 5 2 37 24 52 3 49 13 45 43 62
       20 38 53 18 59 4 29 12 6 60 21 26 51 16 48 10 42
   * - ``adc1_data[63:0]``
     - 32 31 30 2 29 28 27 26 25 24 23 22 21 20 1 19 18 17 16 15 14 13 12
       11 10 0 34 35 36 37 38 39 3 40 41 42 43 44 45 46 47 48 49 4 50 51
       52 53 54 55 56 57 58 59 5 60 61 62 63 6 7 8 9 33
   * - ``trig0_stamp[63:0]``
     - 9 8 7 6 63 62 61 60 5 59 58 57 56 55 54 53 52 51 50 4 49 48 47 46
       45 44 43 42 41 40 3 39 38 37 36 35 34 33 32 31 30 2 29 28 27 26 25
       24 23 22 21 20 1 19 18 17 16 15 14 13 12 11 10 0
   * - ``rec0_data[127:0]``
     - 123 9 99 98 97 96 95 94 93 92 91 90 8 89 88 87 86 85 84 83 82 81
       80 7 79 78 77 76 75 74 73 72 71 70 6 69 68 67 66 65 64 63 62 61 60
       5 59 58 57 56 55 54 53 52 51 50 4 49 48 47 46 45 44 43 42 41 40 3
       39 38 37 36 35 34 33 32 31 30 2 29 28 27 26 25 24 23 22 21 20 1 19
       18 17 16 15 14 13 12 127 126 125 124 0 100 101 102 103 104 105 106
       107 108 109 10 110 111 112 113 114 115 116 117 118 119 11 120 121
       122
   * - ``trig1_stamp[63:0]``
     - 6 4 46 42 31 26 37 55 40 60 22 28 13 35 11 62 2 48 57 8 51 10 14
       18 21 25 0 43 47 50 39 58 44 61 7 54 17 29 19 36 53 16 1 23 27 24
       34 38 12 45 49 52 30 5 59 9 3 63 15 32 41 56 33 20
   * - ``rec1_data[127:0]``
     - 51 93 73 84 119 112 104 2 57 79 25 14 115 68 36 123 101 41 126 47
       30 95 107 54 46 62 38 65 69 70 5 27 76 7 81 85 52 90 92 105 110 9
       116 19 127 17 22 8 74 33 108 87 44 13 4 60 66 71 82 88 100 103 97
       109 114 11 122 125 20 23 26 21 34 37 3 42 29 48 50 111 56 59 61 64
       67 6 72 75 78 80 45 86 89 91 94 96 98 106 10 117 120 124 12 18 24
       28 16 15 39 43 49 53 83 99 113 121 1 32 31 55 63 77 102 35 58 40
       118 0
   * - ``haddr[15:0]``
     - 9 5 1 12 10 11 13 14 15 2 3 4 6 7 8 0
   * - ``hwdata[31:0]``
     - 0 10 11 12 13 14 15 16 17 18 19 1 20 21 22 23 24 25 26 27 28 29 2
       30 31 3 4 5 6 7 8 9
   * - ``hrdata[31:0]``
     - 0 10 11 12 13 14 15 16 17 18 19 1 20 21 22 23 24 25 26 27 28 29 2
       30 31 3 4 5 6 7 8 9
   * - ``hsize[2:0]``
     - 0 1 2
   * - ``htrans[1:0]``
     - 1 0
   * - ``hprot[3:0]``
     - 3 2 1 0
   * - ``hburst[2:0]``
     - 2 1 0
   * - ``scan_in[15:0]``
     - 9 8 7 6 5 4 3 2 1 15 14 13 12 11 10 0
   * - ``scan_out[15:0]``
     - 8 9 15 0 4 3 11 10 12 6 5 13 14 1 2 7

Every bus has the same bit order as in runs r7 and r13.


Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Both come in on M9
only, as 21 straps each that run the height of the core. M9 runs north to
south in ASAP7, and the chip's M9 straps, running the same way, can land on
the pins directly.

.. list-table:: Supply pins (run r18, ``8_grt.odb`` and ``10_final.odb``, the
   same as in run r7's abstract LEF). x in um from the west edge, k = 0 to 20
   :header-rows: 1
   :widths: 10 10 10 40 30

   * - Net
     - Layer
     - Width (um)
     - Strap centres, x
     - Strap length, y
   * - ``VSS``
     - M9
     - 1.6
     - 3.296 + 10.8 k
     - 1.071 to 186.579
   * - ``VDD``
     - M9
     - 1.6
     - 5.696 + 10.8 k
     - 1.071 to 186.579

Under the pins the grid steps down to the rails of the rows. Each strap layer
carries ``VDD`` and ``VSS`` in pairs, with the gap between the two straps of a
pair given below. The macros have their supply pins on M4, and the M5 straps
over the macros stand closer than over the rows to give each macro pin a via
every 2.16 um.

.. list-table:: Power grid (``flow/pdn.tcl``, ``flow/settings.tcl``), in um
   :header-rows: 1
   :widths: 10 14 26 12 12 26

   * - Layer
     - Direction
     - Over
     - Width
     - Gap
     - Pitch of each net
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - rows
     - 0.120
     - 0.072
     - 5.4
   * - M5
     - vertical
     - macros
     - 0.120
     - 0.072
     - 2.16
   * - M6
     - horizontal
     - rows and macros
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - core
     - 0.544
     - 0.256
     - 10.8
   * - M8
     - horizontal
     - core
     - 1.6
     - 0.8
     - 10.8
   * - M9
     - vertical
     - core, the supply pins
     - 1.6
     - 0.8
     - 10.8

Sign-off finds the static drop with the supply held ideal at the M9 pins and
the block drawing its average power on the testbench workload at TT. The
specification allows 2.5% per rail. In the chip that limit is shared between
the levels, since the chip grid's drop up to these pins adds to the block's
own. The last column gives what is left for the chip grid at the block's pins
if the 2.5% is to hold from the chip's supply to the cells of the block, at
the same power. What the chip grid actually drops there depends on both copies
and their neighbours, and is found at chip level.

.. list-table:: Conditions of the static IR drop analysis (run r18, sign-off)
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Value
   * - supply at the pins
     - 0.7 V, ideal at each of the 21 pins of each net
   * - power
     - 81.5 mW on the workload at TT, 46.8 mW of it in the 16 macros

.. list-table:: Static IR drop (run r18, sign-off)
   :header-rows: 1
   :widths: 10 22 34 14 20

   * - Rail
     - Worst drop
     - At (x, y in um)
     - Share of the 2.5%
     - Left for the chip grid
   * - ``VDD``
     - 4.19 mV, 0.60%
     - ``u_ch0.u_coef_table.u_macro`` (20.25, 22.22)
     - 24%
     - 13.31 mV, 1.90%
   * - ``VSS``
     - 4.03 mV, 0.58%
     - ``u_ch1.u_coef_table.u_macro`` (20.25, 165.82)
     - 23%
     - 13.47 mV, 1.92%

The worst drop now lies at the coefficient tables, the only macros whose
clock pins still toggle in every cycle. Each macro draws 1.6 to 5.9 mW in
this analysis, 1.5 or 3.0 mW of it the stand-in that the limits assign by
macro type (:doc:`specification`, Floorplan). The drop at each macro's
supply pins is below.

.. list-table:: Static drop at the macros' supply pins in mV, least to worst
   over both channels (run r18, ``make macro_ir``)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macros
     - Count
     - ``VDD`` drop
     - ``VSS`` rise
   * - coefficient table
     - 2
     - 3.88 to 4.19
     - 3.43 to 4.03
   * - pattern table
     - 2
     - 0.80 to 0.84
     - 0.77 to 0.90
   * - history bank
     - 8
     - 2.05 to 3.41
     - 1.82 to 3.33
   * - record FIFO macro
     - 4
     - 2.19 to 2.56
     - 1.65 to 2.43

In release 1.3 the same check gave 2.1 to 8.4 mV on ``VDD``, worst at the
record FIFO macros (run r16).


Clocks
------

Each functional clock has one pin and one tree. ``clk_smp`` enters at the west
end of the midline and runs on a trunk to the root at the die centre, where
its scan mux, the six root clock gates and the always-on branch sit. All
``clk_smp`` sinks lie behind that one pin. ``clk_acq`` enters at the east end
of the midline and ``hclk`` on the north edge. Below the scheduled branches,
each SRAM macro other than the two coefficient tables has an access gate at
its clock pin (18 in all, both clocks of the record FIFO macros included),
which passes an edge only in a cycle in which the macro reads or writes
(:doc:`specification`, SRAM access gates). In shift mode ``scan_mode``
selects ``scan_clk`` at each of the three root muxes and opens every gate,
and ``scan_clk`` then reaches all flops and macros.

The insertion below is the arrival of the active edge at each register clock
pin, measured from the clock pin, as the SDC times it (late arrival with its
derates), on the final database with its extracted parasitics. The mean is
taken over the flops without a scheduled offset. The specification holds each
``clk_smp`` register, SRAM clock pins included, to 350 ps at all corners,
because the chip balances this block with the other acquisition blocks, and
these figures are the ones to balance on.

.. list-table:: Clock pins and insertion in ps, least / mean / latest
   (run r18, ``make clock_check``)
   :header-rows: 1
   :widths: 12 16 8 20 15 15 14

   * - Clock
     - Pin
     - Period
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_smp``
     - west, M4, y 93.756
     - 1.0 ns
     - 10,792 flops and 16 SRAM clock pins
     - 229.5 / 249.4 / 271.3
     - 176.0 / 192.9 / 212.7
     - 147.7 / 163.3 / 182.8
   * - ``clk_smp`` without the SDC's derates
     -
     -
     - the same
     - mean 237.5, latest 258.4
     - mean 183.7, latest 202.6
     - mean 155.5, latest 174.1
   * - ``clk_acq``
     - east, M4, y 93.852
     - 2.5 ns
     - 364 flops and 4 SRAM read clock pins
     - 188.4 / 195.1 / 200.2
     - 143.7 / 149.3 / 154.2
     - 120.1 / 125.1 / 130.1
   * - ``hclk``
     - north, M5, x 114.588
     - 5.0 ns
     - 149 flops
     - 167.2 / 172.7 / 176.7
     - 122.0 / 127.5 / 131.1
     - 98.4 / 103.9 / 107.5
   * - ``scan_clk``
     - north, M5, x 111.708
     - 10 ns
     - all flops, in shift mode
     - not measured
     - not measured
     - not measured

The latest ``clk_smp`` flop is a record builder register
(``u_ch0.u_record_builder.fifo_data[107]``) at every corner. Its earliest
sink is a history bank's clock pin, at 225.5 ps at SS (``make macro_pins``),
4.0 ps ahead of the earliest flop. The ``clk_acq`` figures cover its
flops. Its four SRAM read clock pins stand behind their access gates and come
up to 3.1 ps after its latest flop at SS (see the schedule below). For
``scan_clk`` only the mean arrival is known, from sign-off (see `Port
budgets`_).

.. list-table:: Skew among unscheduled flops in ps, limit 80 (run r18,
   ``make clock_check``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_smp``
     - 41.8
     - 36.6
     - 35.0
   * - ``clk_acq``
     - 11.9
     - 10.6
     - 10.0
   * - ``hclk``
     - 9.5
     - 9.1
     - 9.1

Skew schedule
~~~~~~~~~~~~~

``flow/skew_schedule`` names the sinks that the clock tree stage moves off
their leaf. An entry moves its sinks up their branch by the given number of
levels above the leaf of their nearest registers. Every scheduled sink is an
SRAM clock pin. A coefficient table hangs on a twin of the buffer that
drives that net, beside it and on the same input, so that the net keeps the
loads that the tree builder balanced. Every other macro has its access gate
(``ICGx8DC_ASAP7_75t_SL``) at its clock pin, and the twin drives the gate.
Where the gate's delay would make the macro late, the twin moves one level
further up, but never onto a root net. In run r18 the 14 twins of the
``clk_smp`` gates stand one level up, and the four of the ``clk_acq`` read
gates on their scheduled net (the tree stage's log, ``7_cts.log``). The LMS
update and the descrambler hypotheses were planned with offsets but met
timing without one. They stay listed at zero, and their registers count as
unscheduled. An offset is the arrival at the sink, behind its access gate
where it has one, against the mean of its clock's unscheduled flops at the
same corner, negative when early. The limit is 100 ps.

.. list-table:: Scheduled offsets in ps (run r18, ``make clock_check``)
   :header-rows: 1
   :widths: 22 9 7 7 11 11 11 22

   * - Sinks
     - Clock
     - Count
     - Levels
     - SS
     - TT
     - FF
     - Path and reason
   * - ``u_ch*.u_pattern_table.u_macro``
     - ``clk_smp``
     - 2
     - 1
     - -15.6 to -4.2
     - -12.9 to -2.7
     - -11.2 to -1.7
     - pattern table read into the 16 compares (risk path)
   * - ``u_ch*.u_coef_table.u_macro``
     - ``clk_smp``
     - 2
     - 1
     - -13.9 to -11.7
     - -9.5 to -7.0
     - -7.1 to -4.4
     - coefficient read into the interpolator (risk path)
   * - ``u_ch*.u_history.*.u_macro``
     - ``clk_smp``
     - 8
     - 1
     - -23.9 to -0.2
     - -20.2 to +0.8
     - -18.4 to +1.8
     - history bank inputs, for the macros' 50 ps input hold at FF
   * - ``u_ch*.u_record_fifo.*.u_macro``, write side
     - ``clk_smp``
     - 4
     - 1
     - -15.3 to -2.2
     - -12.1 to -1.2
     - -9.9 to -0.2
     - record FIFO write side, for the 50 ps input hold at FF
   * - ``u_ch*.u_record_fifo.*.u_macro``, read side
     - ``clk_acq``
     - 4
     - 1
     - +5.2 to +8.2
     - +3.5 to +6.0
     - +2.6 to +5.2
     - record FIFO read side, for the 50 ps input hold at FF
   * - ``u_ch*.u_ffe.weight*``
     - ``clk_smp``
     - 256
     - 0
     - 0
     - 0
     - 0
     - LMS update (risk path), met without an offset
   * - ``u_ch*.u_descrambler.*``
     - ``clk_smp``
     - 846
     - 0
     - 0
     - 0
     - 0
     - descrambler hypotheses (risk path), met without an offset


Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
the port's clock, at each corner. Sign-off takes that mean over all registers
of the clock, midway between their early and late arrival, with SRAM clock
pins and clock gates left out, and the SDCs use the register nearest it as the
reference pin. It is therefore a little earlier than the clock check's mean
above, which is the late arrival.

An input delay of *d* means that data launched by a clock edge may reach the
pin as late as *d* after that edge reaches the mean. The minimum delays are
all 0, which means that new data must not reach an input pin before the edge
reaches the mean. An output delay of *d* leaves *d* for the path outside the
block before the next edge reaches the mean. For example, ADC data launched by
a ``clk_smp`` edge must reach the ``adc`` pins within the ``clk_smp`` mean
below plus 400 ps after that edge reaches the block's ``clk_smp`` pin.

Sign-off also holds the registers on port paths close to the mean. The last
column gives the one farthest from it.

.. list-table:: Mean clock arrival at the registers in ps (run r18, sign-off's
   ``clocks`` check)
   :header-rows: 1
   :widths: 12 10 10 10 10 30 18

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - Farthest port register from the mean, SS / TT / FF
     - Sign-off limit
   * - ``clk_smp``
     - func
     - 230.0
     - 178.5
     - 151.4
     - 9.2 / 7.9 / 8.2 (272 port registers)
     - 50
   * - ``clk_acq``
     - func
     - 180.7
     - 138.6
     - 116.3
     - 6.0 / 5.0 / 4.5 (279)
     - 125
   * - ``hclk``
     - func
     - 160.0
     - 118.2
     - 96.5
     - 3.9 / 3.8 / 3.9 (99)
     - 250
   * - ``scan_clk``
     - shift
     - 321.3
     - 237.4
     - 193.0
     - 133.7 / 103.8 / 88.4 (677)
     - 500

The means are sign-off's figures ``clock_arrival_CLOCK_MODE_CORNER_ns`` in
its ``report.json``, and the farthest registers are its ``port_skew``
items. The farthest ``scan_clk`` port register is a reset synchronizer of
``hclk`` (``u_acq_reset_h_sync.stage[0]``) on the short
``hclk`` branch.

In both modes the inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs
carry 10 fF, the trigger outputs 20 fF. The Liberty views of the block are
written with the drive taken off the inputs, and the chip's drivers are timed
in their place. Uncertainties and derates are the specification's.

.. list-table:: Functional mode (``constraints/func.sdc``), delays in ps
   :header-rows: 1
   :widths: 34 10 8 14 14 20

   * - Ports
     - Clock
     - Edge
     - Input, max / min
     - Output, max / min
     - Note
   * - ``adc0_data``, ``adc1_data``
     - ``clk_smp``
     - west
     - 400 / 0
     -
     -
   * - ``trig0_valid``, ``trig0_stamp``, ``trig1_valid``, ``trig1_stamp``
     - ``clk_smp``
     - east
     -
     - 550 / 0
     - 20 fF load
   * - ``rec0_ready``, ``rec1_ready``
     - ``clk_acq``
     - east
     - 1000 / 0
     -
     -
   * - ``rec0_data``, ``rec0_valid``, ``rec1_data``, ``rec1_valid``
     - ``clk_acq``
     - east
     -
     - 1000 / 0
     -
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - ``hclk``
     - north
     - 2500 / 0
     -
     - ``hresetn`` is released synchronously by the fabric
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - north
     -
     - 2500 / 0
     -
   * - ``scan_in[13:0]``
     - ``clk_smp``
     - north
     - 500 / 0
     -
     - see below
   * - ``scan_in[14]``
     - ``hclk``
     - north
     - 500 / 0
     -
     - see below
   * - ``scan_in[15]``
     - ``clk_acq``
     - north
     - 500 / 0
     -
     - see below
   * - ``scan_out[15:0]``
     -
     - north
     -
     - not timed
     - false path in this mode
   * - ``smp_rst_n``, ``acq_rst_n``
     -
     - west, east
     - at most 1000 to the reset synchronizers
     -
     - no hold requirement
   * - ``scan_mode``, ``scan_en``
     -
     - north
     - held at 0
     -
     - case analysis

The kit's scan flops time their scan input whatever ``scan_en`` holds, so
``scan_in`` reaches the first flop of each chain in functional mode too and is
timed there on its chain's clock. The chip must therefore drive ``scan_in``
from a defined source in functional mode as well.

.. list-table:: Scan shift mode (``constraints/shift.sdc``), delays in ps
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
     - Note
   * - all inputs but ``scan_clk``, the functional clock pins included
     - ``scan_clk``
     - 5000 / 0
     -
     -
   * - all outputs
     - ``scan_clk``
     -
     - 5000 / 0
     -
   * - ``scan_mode``, ``scan_en``
     -
     - held at 1
     -
     - case analysis


Resets
------

Each clock domain has an active-low reset pin. A reset is asserted
asynchronously, but only in its synchronizers (three stages into ``clk_smp``,
two into ``clk_acq`` and ``hclk``), and reaches the rest of its domain as a
synchronous reset through a registered tree. Each reset is also synchronized
into each domain that shares a handshake or FIFO with it, and those
synchronizers are set asynchronously. The chip may therefore assert any reset
alone and at any time, and even a short pulse is seen in all domains. No port
takes a transfer while the logic behind it is in reset. The register-level
outcome of each case is in :doc:`interface` (Resets and a stopped clock).

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 12 16 36 36

   * - Reset
     - Pin
     - What it does alone
     - What goes on
   * - ``smp_rst_n``
     - west, M4, y 93.852
     - Stops both channels. Their registers return to their reset values,
       the pipelines, PCS, match logic and history are cleared, the time
       stamp counter restarts from zero and both record FIFOs are emptied.
       A record already started on the stream is finished with zero words
       and an end word of status 3. Channel accesses get ERROR at once until
       the ``hclk`` side has seen the reset end and the handshake clear has
       come back.
     - The AHB slave and its global registers. The ``clk_acq`` side
       finishes the record on the stream.
   * - ``acq_rst_n``
     - east, M4, y 93.756
     - Drops the records held in both FIFOs and clears both pointers.
       ``rec_valid`` stays low until the flush has ended, and the stream
       restarts with the next record header.
     - Both channels keep decoding, triggering and counting, and AHB is
       served as before.
   * - ``hresetn``
     - north, M5, x 117.948
     - Ends any handshake in flight and clears both of its toggles. A write
       that had already reached ``clk_smp`` may or may not take effect. An
       access in the first cycle after the release is captured, waits while
       the handshakes are cleared and is then served normally.
     - Channels, triggers and records, with their registers.

No reset clears an SRAM. Software loads the coefficient and pattern tables
after power-up.


Scan
----

The block has 16 scan chains of ``SDFHx*`` flops, each stitched by placement
within one clock domain. Each flop's ``QN`` drives the next flop's ``SI``, so
the data inverts at each flop, and a chain of odd length gives its
``scan_out`` inverted against its ``scan_in``. A lockup latch
(``DLLx1_ASAP7_75t_L``), clocked by the launching branch, sits wherever a
chain passes from one root branch of ``clk_smp`` to another. The reset
synchronizers and the lockup latches are not scan cells. In shift mode
``scan_clk`` drives all chains through the root muxes, the root and access
clock gates are held open and the SRAM enables are held off, and shifting
neither reads nor writes a macro.

.. list-table:: Modes
   :header-rows: 1
   :widths: 18 12 12 22 36

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock at the roots
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, ``clk_acq``, ``hclk``
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``constraints/shift.sdc``
   * - capture
     - 1
     - 0
     - ``scan_clk``
     - none. The block has no capture constraints, and this state is not
       signed off.

The chain figures below are the report of run r18's stitch stage
(``flow/scan_stitch.tcl``). The scan shift check shifted a pattern through
every chain of run r18's final netlist (``make scan_shift``: 16 chains,
11,257 flops).

.. list-table:: Scan chains (run r18, ``reports/6_scan_chains.rpt``)
   :header-rows: 1
   :widths: 8 12 8 10 12 50

   * - Chain
     - Domain
     - Flops
     - Lockup latches
     - ``scan_out``
     - Starts in, ends in
   * - 0
     - ``clk_smp``
     - 769
     - 1
     - inverted
     - ``u_ch0.u_regs``, ``u_ch0.u_history``
   * - 1
     - ``clk_smp``
     - 769
     - 0
     - inverted
     - ``u_ch0.u_record_builder``, ``u_ch0.u_history``
   * - 2
     - ``clk_smp``
     - 769
     - 0
     - inverted
     - ``u_ch0.u_history``, ``u_ch0.u_history``
   * - 3
     - ``clk_smp``
     - 769
     - 1
     - inverted
     - ``u_ch0.u_history``, ``u_ch0.u_ffe``
   * - 4
     - ``clk_smp``
     - 769
     - 0
     - inverted
     - ``u_ch0.u_ffe``, ``u_ch0.u_ffe``
   * - 5
     - ``clk_smp``
     - 769
     - 0
     - inverted
     - ``u_ch0.u_ffe``, ``u_ch0.u_descrambler``
   * - 6
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch0.u_pcs_4b3b``, ``u_timestamp``
   * - 7
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_timestamp``, ``u_ch1.u_ffe``
   * - 8
     - ``clk_smp``
     - 768
     - 0
     - true
     - ``u_ch1.u_ffe``, ``u_ch1.u_descrambler``
   * - 9
     - ``clk_smp``
     - 768
     - 0
     - true
     - ``u_ch1.u_descrambler``, ``u_ch1.u_nco``
   * - 10
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch1.u_nco``, ``u_ch1.u_history``
   * - 11
     - ``clk_smp``
     - 768
     - 0
     - true
     - ``u_ch1.u_history``, ``u_ch1.u_history``
   * - 12
     - ``clk_smp``
     - 768
     - 0
     - true
     - ``u_ch1.u_record_builder``, ``u_ch1.u_frame_match``
   * - 13
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch1.u_frame_match``, ``u_ch1.u_regs``
   * - 14
     - ``hclk``
     - 139
     - 0
     - inverted
     - ``u_ahb``, ``u_ahb``
   * - 15
     - ``clk_acq``
     - 360
     - 0
     - true
     - ``u_ch0.u_record_fifo``, ``u_ch1.u_record_fifo``
   * - all
     -
     - 11,257
     - 6
     -
     -

Every chain has the same length, lockup latches and ``scan_out`` polarity in
run r18 as in release 1.3 (run r13). The new placement moved the first or
last flop of 9 chains into another unit.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chip's test
controller must allow for the inverted chains and for the longest chain, 769
flops, when it loads and unloads a pattern.


Spare cells
-----------

The block carries 196 spare cells in 14 clusters for metal-only fixes. Six
clusters stand in each channel's logic band, 20 um from the midline
(``spare_ch0_0`` to ``spare_ch0_5`` in the south half, ``spare_ch1_0`` to
``spare_ch1_5`` in the north half, west to east), and two beside the AHB
slave (``spare_ahb_0`` and ``spare_ahb_1``). A cluster's cells are named
``spare_<cluster>_<slot>``: ``NAND2x1`` in slots 0 and 1, ``NOR2x1`` in 2
and 3, ``INVx1`` in 4 and 5, ``BUFx2`` in 6, ``AO22x1`` in 7 and 8,
``OA21x2`` in 9, ``XOR2x1`` in 10 and ``DFFHQNx1`` in 11 and 12. One
``TIELOx1`` (``spare_<cluster>_tie``), whose net ``spare_<cluster>_low``,
ties every input of the cluster. The gates and tie cells are ``dont_touch``.
Each spare flop is clocked by the nearest placed flop's clock branch, so it
is a sink of the tree as built, and its ``QN`` is open. The netlist and the
LEF carry them like any other cell, and the specification's floorplan
section derives their number and mix.

ECO 1 of release 1.3 used two of them. Release 1.4 carries that fix in its
RTL, so in run r18's final database all 196 are unused again: every input of
the 154 spare gates is on its cluster's tie net, and the gates and tie cells
are ``dont_touch``.


Orientation
-----------

Both copies may be placed at R0 or mirrored about the horizontal axis (MX).
Mirroring about the vertical axis (MY) and turning by 180 degrees (R180) are
legal for the kit, but they put the ADC pins on the east edge. No rotation by
90 degrees is allowed.

Mirroring about either axis keeps the rows horizontal and each layer in its
preferred direction, and it changes no wire length inside the block. The
timing, power and IR figures on this page therefore hold for a mirrored copy.
A rotation by 90 degrees would turn the standard-cell rows vertical, and the
kit's cells are drawn for horizontal rows only. It would also run the M4 pins
and the M9 supply straps across their layers' preferred directions, and the
chip's M9 straps would then cross the supply pins instead of landing on them.

The edges carry meaning. The ADC interface is adjacent to the west edge, which
is why the samples have a 400 ps input budget, and the trigger system is
across the die from the east edge, which is why the triggers have 550 ps. MX
keeps both edges where they are, keeps ``clk_smp`` at the west end of the
midline and the clock root at the centre, and moves the AHB and scan pins to
the south edge, with channel 0 in the north half. MY and R180 put the ADC pins
on the east and the trigger and record pins on the west. They suit only a copy
whose ADC interface lies east of it.

The M9 pins end 1.071 um from both the south and the north edge, and an MX
copy presents them at the same x positions as an R0 copy. Under MY each pair
swaps its order and moves by 0.188 um, and the chip's straps must follow. The
signal pins stay on a 0.048 um grid in all orientations, but their offset from
the placed outline changes as the table shows, and the block's origin is
chosen so that they fall on the chip's tracks.

.. list-table:: Orientations (run r18, outline and signal pins from
   ``3_floorplan.odb``, M9 supply pins from ``8_grt.odb``, the same as in
   release 1.3). Positions in um from the placed outline's west or south
   edge, k = 0 to 20, n whole
   :header-rows: 1
   :widths: 14 16 14 10 22 24

   * - Orientation
     - Allowed
     - ADC, trigger and record edges
     - AHB and scan edge
     - M9 strap centres, x
     - Signal pin centres
   * - R0
     - yes
     - west, east
     - north
     - ``VSS`` 3.296 + 10.8 k, ``VDD`` 5.696 + 10.8 k
     - M4 y = 0.012 + 0.048 n, M5 x = 0.012 + 0.048 n
   * - MX
     - yes
     - west, east
     - south
     - as R0
     - M4 y = 0.006 + 0.048 n, M5 as R0
   * - MY
     - only with the ADC interface east of the block
     - east, west
     - north
     - ``VDD`` 3.484 + 10.8 k, ``VSS`` 5.884 + 10.8 k
     - M4 as R0, M5 x = 0.048 n
   * - R180
     - as MY
     - east, west
     - south
     - as MY
     - M4 y = 0.006 + 0.048 n, M5 x = 0.048 n
   * - R90, R270, MXR90, MYR90
     - no
     -
     -
     -
     -

Every position is the same as in runs r7 and r13.


Estimates from typical-only SRAM views
--------------------------------------

The three SRAM macros have only a typical Liberty view, which all corners read
with 10% derates in place of 5%. Any figure that passes through a macro's
timing or power is therefore an estimate until views at SS and FF replace it.
The worst functional setup path at SS runs between two registers of the record
builder (run r18, +41.2 ps) and passes through no macro, and the idle power
check counts standard cells only.

.. list-table:: Figures that rest on the SRAM views (run r18)
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Value
     - Source
   * - functional hold at FF at the macro pins
     - +9.3 ps at a write data pin of ``u_ch0.u_pattern_table.u_macro``
       (``wd_in[208]``) from ``u_ch0.u_regs.pattern_wdata[208]``, which is
       also the worst functional hold at FF of the whole block. Every other
       macro has at least +9.9 ps.
     - sign-off, and ``make macro_pins`` for each macro
   * - ``clk_acq`` hold at FF at the macro pins
     - +12.0 ps at a read address pin of
       ``u_ch0.u_record_fifo.u_low.u_macro`` (``raddr_in[2]``) from
       ``u_ch0.u_record_fifo.read_pointer[2]``
     - the final database timed as ``make macro_pins`` times it, on the read
       pins alone, not sign-off
   * - setup of the coefficient read into the interpolator at SS
     - +59.3 ps at ``u_ch1.u_interp.row_sum[18]``
     - the same timing, not sign-off
   * - worst setup at SS at the macro pins
     - +351.7 ps at ``ce_in`` of ``u_ch1.u_pattern_table.u_macro``
     - ``make macro_pins``
   * - scheduled offsets of the SRAM clock pins
     - `Skew schedule`_
     - ``make clock_check``
   * - power on the workload at TT
     - 81.5 mW, of which 46.8 mW in the macros. Of that, 39.0 mW is the
       stand-in for IR analysis, 5.4 mW the two coefficient tables' clock
       pins and 0.18 mW the 18 gated clock pins.
     - sign-off, split by ``make power_breakdown``
   * - static IR drop
     - ``VDD`` 0.60%, ``VSS`` 0.58%, with 1.6 to 5.9 mW in each macro
     - sign-off, and ``make macro_ir`` for each macro


Changes from release 1.3
------------------------

Release 1.4 is a new layout, built from the sources by run r18, so every
view is new: the GDS, the abstract LEF, the netlist and its SPEF, the four
Liberty views and SDCs, and the skew schedule. The ports, the signal pins
and their bit order, the outline, the orientations and the supply pins are
release 1.3's, as the tables above show, and the power grid is built by the
same scripts. The scan chains keep their number, lengths and ``scan_out``
polarity. The RTL carries the fix of ECO 1 (design review RF1) in its own
logic, so the spare cells are all unused again (`Spare cells`_).

- **Access gates.** Each SRAM macro other than the coefficient tables has a
  clock gate at its clock pin, enabled by the macro's own access enable, so
  that the pin sees an edge only in a cycle in which the macro reads or
  writes (18 gates, :doc:`specification`, SRAM access gates). The root
  gates and their idle behaviour are unchanged, and ``scan_mode`` opens the
  access gates in shift mode. A gated macro's clock now arrives through its
  gate. Against the mean of the unscheduled flops, the 14 gated ``clk_smp``
  pins come -23.9 to -0.2 ps at SS and -18.4 to +1.8 ps at FF (release 1.3:
  -16.5 to +7.9 and -10.1 to +12.3 ps), and the four ``clk_acq`` read
  clocks +5.2 to +8.2 ps at SS and +2.6 to +5.2 ps at FF (release 1.3: -4.6
  to +1.9 and +5.3 to +11.9 ps). `Skew schedule`_ gives each kind.
- **Power.** On the workload at TT the block draws 81.5 mW (sign-off),
  against 123.2 mW in release 1.3. The macros take 46.8 mW of it against
  88.6 mW, because a gated clock pin no longer toggles while its macro is
  idle. The figures rest on the typical-only SRAM views
  (`Estimates from typical-only SRAM views`_).
- **IR drop.** The worst static drop falls from 1.20% to 0.60% (``VDD``)
  and from 1.14% to 0.58% (``VSS``), and it now lies at the coefficient
  tables instead of the record FIFO macros. The chip grid has 13.31 mV left
  on ``VDD`` at the pins against 9.11 mV (`Power`_).
- **Record end status.** A record whose frame still had words to send when
  history overwrote them now ends with status 1, as the specification's
  Records section states. Release 1.3 filled the rest of such a frame with
  zero words, as release 1.4 does, but ended the record with status 0 when
  the frame was its last. On ``rec_data`` this is the status field (bits
  [95:88]) of the end word, 0x01 where release 1.3 gave 0x00.
- **Interface.** The interface now states more exactly how the design
  behaves, in points that release 1.4 does not change: an ERROR given at
  once has two wait states (one cycle with ``hreadyout`` low and OKAY, then
  the two-cycle ERROR response), the words that close a record cut by a
  ``clk_smp`` reset come every second ``clk_acq`` cycle, the staging
  registers of both tables are not reset, the frame and FCS error counts
  include aborted frames, and at 100BASE-T1 the stamp tolerance holds for
  frames that start 1,500 symbols or more after ``LOCKED`` rises.

The hand-off views of release 1.3 are not kept on the build machine, so the
table below compares release 1.4 with the figures that these notes and the
run records give for release 1.3. Those are run r13's, since ECO 1 moved no
clock arrival by more than 0.05 ps (run r16).

.. list-table:: Port timing against release 1.3: mean clock arrival at the
   registers in ps, SS / TT / FF (sign-off), and the worst hold at FF at a
   macro input
   :header-rows: 1
   :widths: 14 10 38 38

   * - Clock
     - Mode
     - Release 1.3 (run r13)
     - Release 1.4 (run r18)
   * - ``clk_smp``
     - func
     - 227.8 / 176.4 / 149.4, farthest port register 13.8 / 10.8 / 9.4
     - 230.0 / 178.5 / 151.4, farthest port register 9.2 / 7.9 / 8.2
   * - ``clk_acq``
     - func
     - 172.0 / 133.6 / 113.4, farthest 10.0 / 8.6 / 7.9
     - 180.7 / 138.6 / 116.3, farthest 6.0 / 5.0 / 4.5
   * - ``hclk``
     - func
     - 161.2 / 118.3 / 95.7, farthest 3.1 / 3.1 / 3.2
     - 160.0 / 118.2 / 96.5, farthest 3.9 / 3.8 / 3.9
   * - ``scan_clk``
     - shift
     - 288.9 / 213.7 / 174.6, farthest 95.0 / 75.4 / 65.6
     - 321.3 / 237.4 / 193.0, farthest 133.7 / 103.8 / 88.4
   * - hold at a macro input
     - func, FF
     - +10.1, a write data pin of ``u_ch0.u_record_fifo.u_low.u_macro``
     - +9.3, a write data pin of ``u_ch0.u_pattern_table.u_macro``

The functional means moved by at most 8.7 ps (``clk_acq`` at SS, which is
later), so an input or output budget of release 1.3 holds at the chip level
within that. The ``scan_clk`` mean is 32.4 ps later at SS, and its farthest
port register sits 133.7 ps from the mean, within the sign-off limit of
500 ps. The shift budgets are 5 ns, but a chip that timed its scan ports
against release 1.3's mean must take the new one. The worst functional hold
at FF of the whole block is now the macro input above. Every port budget and
load in the SDCs is unchanged.


Changes from release 1.2
------------------------

Release 1.3 is a metal-only ECO on release 1.2's layout (design review RF1,
run r16). With ``PRE_ADAPT`` set, the adapting precursor tap now stays in
the aligned block of 64 values that holds its written value, so the stamps
keep their tolerance of 128 units with ``PRE_ADAPT`` set too
(:doc:`interface`, time stamps and ``CTRL``). Software no longer needs to
keep ``PRE_ADAPT`` clear while stamps matter.

In each channel one spare cell beside the equalizer was joined to the
precursor tap's step logic (`Spare cells`_), and eight nets were routed
again with every other wire held. No cell was added, removed, moved or
resized, and the sign-off command's frozen check confirms that the ports,
the pins and their order, the outline, the placement, the clock tree and
every layer up to the first metal are release 1.2's. The power grid and the
supply pins are untouched, and the abstract LEF is byte-equal to release
1.2's.

.. list-table:: Hand-off views against release 1.2 (run r16 against run r15,
   ``make eco1_handoff`` and ``make handoff``)
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - ``edenton_trg.lef``, ``skew_schedule``
     - none (same SHA-256)
   * - ``edenton_trg.gds``, ``edenton_trg.v``, ``edenton_trg.spef``
     - new: the two spare cells' connections and the eight nets' wires and
       parasitics
   * - the four Liberty views
     - new files, and no timing table moved by more than 0.02 ps
       (``scripts/handoff/lib_compare.py`` over 2,577 tables in ``func``
       and 2,568 in ``shift``)
   * - the four SDCs
     - the reference register of ``clk_smp`` (``func``) and of
       ``scan_clk`` (``shift``) is now another register whose arrival lies
       within 0.2 ps of the old one's, so every port budget is the same

The port timing of release 1.2 (run r13) therefore stood unchanged in
release 1.3, and a chip that integrated release 1.2 needed only the new GDS,
netlist and SPEF for its own sign-off.
The clock arrivals at the 11,327 register and macro clock pins moved by at
most 0.05 ps at SS and FF, and every worst path of the sign-off command is
the same path as in release 1.2, with its slack within 0.3 ps (``make
eco1_compare``, run record r16).


Changes from release 1.1
------------------------

Release 1.2 keeps the RTL, the ports, the pins, the outline and the supply
pins of release 1.1. The clock tree stage now hangs each early SRAM clock pin
on a twin of its branch buffer (`Skew schedule`_), which met the skew target
that release 1.1 missed. Every view is new, because the tree, the repair and
the routing changed: the GDS, the netlist and its SPEF, and the four Liberty
views and SDCs. In the SDCs, only the reference pins and the mean arrivals
that they stand for moved. The interface is unchanged.

.. list-table:: Port timing against release 1.1: mean clock arrival at the
   registers in ps, SS / TT / FF (sign-off)
   :header-rows: 1
   :widths: 14 10 38 38

   * - Clock
     - Mode
     - Release 1.1 (run r11)
     - Release 1.2 (run r13)
   * - ``clk_smp``
     - func
     - 228.1 / 176.5 / 149.4, farthest port register 15.0 / 11.8 / 10.4
     - 227.8 / 176.4 / 149.4, farthest port register 13.8 / 10.8 / 9.4
   * - ``clk_acq``
     - func
     - 199.4 / 158.2 / 136.3, farthest 39.0 / 35.0 / 32.8
     - 172.0 / 133.6 / 113.4, farthest 10.0 / 8.6 / 7.9
   * - ``hclk``
     - func
     - 163.2 / 119.9 / 97.0, farthest 2.9 / 2.7 / 2.7
     - 161.2 / 118.3 / 95.7, farthest 3.1 / 3.1 / 3.2
   * - ``scan_clk``
     - shift
     - 284.6 / 210.5 / 171.6, farthest 95.2 / 75.0 / 64.9
     - 288.9 / 213.7 / 174.6, farthest 95.0 / 75.4 / 65.6

The ``clk_acq`` mean is 27.4 ps earlier at SS than in release 1.1 and 22.9
ps earlier at FF, because its branch near channel 0's record FIFO no longer
carries the macros. A chip that budgeted the ``clk_acq`` ports (``rec0_data``,
``rec0_valid``, ``rec0_ready`` and their channel 1 twins) against release 1.1 must
take the new means: the outputs change earlier by that amount, and new data
at ``rec0_ready`` and ``rec1_ready`` must not arrive before the earlier mean. The other means moved by at most 4.3
ps. Every port budget and load in the SDCs is unchanged.


Changes from release 1.0
------------------------

Release 1.1 keeps the ports, the pins, the outline, the supply pins and the
scan chains' ends of release 1.0, and the abstract LEF is the same size as
release 1.0's (106,139 bytes). Every other view is new, because the RTL,
the placement and the routing changed: the GDS, the netlist and its SPEF,
and the four Liberty views and SDCs. The netlist carries 196 spare cells
(`Spare cells`_). In the SDCs, only the reference pins and the mean arrivals
that they stand for moved.

The interface changed in one point: an access in the first ``hclk`` cycle
after ``hresetn`` takes about 15 wait states instead of 12, because the
channel handshake now aligns its toggles before it releases its clear
(:doc:`interface`). A write that times out with ``clk_smp`` stopped no
longer lands when the clock starts again (design review RF3).

.. list-table:: Port timing against release 1.0: mean clock arrival at the
   registers in ps, SS / TT / FF (sign-off)
   :header-rows: 1
   :widths: 14 10 38 38

   * - Clock
     - Mode
     - Release 1.0 (run r9)
     - Release 1.1 (run r11)
   * - ``clk_smp``
     - func
     - 228.4 / 176.7 / 149.5, farthest port register 35.4 / 29.5 / 26.6
     - 228.1 / 176.5 / 149.4, farthest port register 15.0 / 11.8 / 10.4
   * - ``clk_acq``
     - func
     - 197.2 / 155.6 / 133.3, farthest 22.9 / 21.6 / 21.0
     - 199.4 / 158.2 / 136.3, farthest 39.0 / 35.0 / 32.8
   * - ``hclk``
     - func
     - 169.7 / 125.0 / 101.6, farthest 3.9 / 3.7 / 3.8
     - 163.2 / 119.9 / 97.0, farthest 2.9 / 2.7 / 2.7
   * - ``scan_clk``
     - shift
     - 290.4 / 214.1 / 174.0, farthest 96.0 / 75.9 / 65.6
     - 284.6 / 210.5 / 171.6, farthest 95.2 / 75.0 / 64.9

The means moved by at most 6.5 ps (``hclk`` at SS), so an input or output
budget of release 1.0 still holds at the chip level within that. The
farthest ``clk_acq`` port register now sits 39.0 ps from the mean at SS,
within the sign-off limit of 125 ps. Every port budget and load in the
SDCs is unchanged.


Open items
----------

These items stay open for release 1.4.

.. list-table:: Open items for release 1.4
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - Figure
     - Cause
   * - nominal ``clk_smp`` tree
     - 249.4 ps at SS against the plan's 250 ps (run r18, ``make
       clock_check``)
     - The tree was shortened to meet the plan (SLVT root cells, one root
       buffer). A change to the tree leaves little room.
   * - surviving mutants
     - 26, 29, 91, 102 and 110 survive, 28 of 30 and 17 of 20 caught
       (sign-off's ``mutants`` check in run r18)
     - 26, 29 and 102 break rules that the specification states, and each
       rule is an assertion in the RTL that fails the bench with the mutant
       made by hand. The mutants check reads the RTL without assertions, so
       they stay survivors there. 91 changes no output that any input can
       reach. 110 lets the pattern table's enable through in shift mode, and
       no run asks for a pattern read while ``scan_mode`` is 1
       (``tb/README.rst``, Surviving mutants).
