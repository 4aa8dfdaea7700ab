Integration notes
=================

The acquisition ASIC carries two copies of Edenton-TRG, one for each channel
pair. Each copy is one flat hard block with its clock trees, power grid and
scan chains inside, and the chip reaches it only through its pins. The block
is signed off alone in both modes, ``func`` and ``shift``, at SS, TT and FF,
and the port budgets below are what the chip has to meet at those pins.

The figures come from run r13, the run of release 1.2, a ``make signoff``
from an empty build folder that gave SIGNOFF PASS with every own check
passing (`Changes from release 1.1`_). Run r15 rebuilt release 1.2 to the
same databases. Release 1.3 (run r16) is a metal-only ECO on that layout,
and its views match release 1.2's in every figure below, as `Changes from
release 1.2`_ shows. The supply pins were read from run
r7's abstract LEF, and its size is unchanged since then. Each table names
the run and the tool behind its figures. Limits are the
specification's (:doc:`specification`, Targets), and the ports and registers
are specified in :doc:`interface`.


Outline
-------

The outline was fixed at RTL freeze. Channel 0 fills the south half and
channel 1 the north half, each with its eight SRAM macros along its outer
edge, and the clock root and the AHB slave sit on the horizontal midline (y =
93.825 um).

.. list-table:: Outline (run r13, ``3_floorplan.odb``)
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
     - 1.200:1, 52.05%
     - ``3_floorplan.odb``, with the cells counted as ``make
       check_floorplan`` counts them (no taps or endcaps)

Only the starting utilization differs from run r7's 51.94%, because the scan
netlist has more cell area while the core still rounds to the same 687 rows.

The abstract LEF blocks all layers from M1 to M9 over the outline, apart from
a strip 0.373 um high along the south edge. The chip therefore routes no wire
across the block.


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

.. list-table:: Signal pins (run r13, ``3_floorplan.odb``). Centres in um,
   y from the south edge on the west and east edges, x from the west edge on
   the north edge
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

Every pin has the same position as in run r7, and the database after global
routing (``8_grt.odb``) holds the same pins.

The slave serves each beat as a single transfer. ``hburst``, ``hprot``,
``hmastlock`` and ``htrans[0]`` therefore reach no logic, and the pin placer
put them at the east end of the AHB region.

.. list-table:: Bit order along the edge (run r13, ``3_floorplan.odb``), from
   south to north on the west and east edges and from west to east on the north
   edge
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

Every bus has the same bit order as in run r7.


Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Both come in on M9
only, as 21 straps each that run the height of the core. M9 runs north to
south in ASAP7, and the chip's M9 straps, running the same way, can land on
the pins directly.

.. list-table:: Supply pins (run r7, abstract LEF). x in um from the west
   edge, k = 0 to 20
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

.. list-table:: Conditions of the static IR drop analysis (run r13, sign-off)
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Value
   * - supply at the pins
     - 0.7 V, ideal at each of the 21 pins of each net
   * - power
     - 123.2 mW on the workload at TT, 88.6 mW of it in the 16 macros

.. list-table:: Static IR drop (run r13, sign-off; the same as runs r9 and r11)
   :header-rows: 1
   :widths: 10 22 34 14 20

   * - Rail
     - Worst drop
     - At (x, y in um)
     - Share of the 2.5%
     - Left for the chip grid
   * - ``VDD``
     - 8.39 mV, 1.20%
     - ``u_ch0.u_record_fifo.u_low.u_macro`` (200.47, 18.00)
     - 48%
     - 9.11 mV, 1.30%
   * - ``VSS``
     - 7.98 mV, 1.14%
     - ``u_ch1.u_record_fifo.u_low.u_macro`` (200.47, 170.04)
     - 46%
     - 9.52 mV, 1.36%


Clocks
------

Each functional clock has one pin and one tree. ``clk_smp`` enters at the west
end of the midline and runs on a trunk to the root at the die centre, where
its scan mux, the six root clock gates and the always-on branch sit. All
``clk_smp`` sinks lie behind that one pin. ``clk_acq`` enters at the east end
of the midline and ``hclk`` on the north edge. In shift mode ``scan_mode``
selects ``scan_clk`` at each of the three root muxes, and ``scan_clk`` then
reaches all flops.

The insertion below is the arrival of the active edge at each register clock
pin, measured from the clock pin, as the SDC times it (late arrival with its
derates), on the final database with its extracted parasitics. The mean is
taken over the flops without a scheduled offset. The specification holds each
``clk_smp`` register, SRAM clock pins included, to 350 ps at all corners,
because the chip balances this block with the other acquisition blocks, and
these figures are the ones to balance on.

.. list-table:: Clock pins and insertion in ps, least / mean / latest
   (run r13, ``make clock_check``)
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
     - 10,794 flops and 16 SRAM clock pins
     - 229.2 / 246.9 / 263.3
     - 176.2 / 190.5 / 204.0
     - 148.1 / 160.9 / 174.0
   * - ``clk_smp`` without the SDC's derates
     -
     -
     - the same
     - mean 235.1, latest 250.8
     - mean 181.4, latest 194.3
     - mean 153.3, latest 165.7
   * - ``clk_acq``
     - east, M4, y 93.852
     - 2.5 ns
     - 362 flops and 4 SRAM read clock pins
     - 178.3 / 186.1 / 196.6
     - 137.0 / 144.1 / 153.2
     - 115.0 / 122.3 / 130.6
   * - ``hclk``
     - north, M5, x 114.588
     - 5.0 ns
     - 149 flops
     - 170.0 / 174.0 / 177.0
     - 123.5 / 127.5 / 130.3
     - 98.9 / 103.0 / 105.8
   * - ``scan_clk``
     - north, M5, x 111.708
     - 10 ns
     - all flops, in shift mode
     - not measured
     - not measured
     - not measured

The ``clk_acq`` figures cover its flops. Its SRAM read clock pins are
scheduled and lie inside that range (see the schedule below). For ``scan_clk``
only the mean arrival is known, from sign-off (see `Port budgets`_).

.. list-table:: Skew among unscheduled flops in ps, limit 80 (run r13,
   ``make clock_check``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_smp``
     - 34.1
     - 27.9
     - 25.9
   * - ``clk_acq``
     - 18.3
     - 16.2
     - 15.6
   * - ``hclk``
     - 7.0
     - 6.8
     - 7.0

Skew schedule
~~~~~~~~~~~~~

``flow/skew_schedule`` names the sinks that the clock tree stage moves off
their leaf. An entry moves its sinks up their branch by the given number of
levels above the leaf of their nearest registers. Every scheduled sink is an
SRAM clock pin, and it hangs on a twin of the buffer that drives that net,
beside it and on the same input, so that the net keeps the loads that the
tree builder balanced. The LMS update and the descrambler hypotheses were planned
with offsets but met timing without one. They stay listed at zero, and their
registers count as unscheduled. An offset is the arrival at the sink against
the mean of its clock's unscheduled flops at the same corner, negative when
early. The limit is 100 ps.

.. list-table:: Scheduled offsets in ps (run r13, ``make clock_check``)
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
     - -10.4 to -9.2
     - -6.4 to -5.7
     - -4.0 to -3.3
     - pattern table read into the 16 compares (risk path)
   * - ``u_ch*.u_coef_table.u_macro``
     - ``clk_smp``
     - 2
     - 1
     - -11.5 to -11.1
     - -7.8 to -6.1
     - -5.9 to -3.4
     - coefficient read into the interpolator (risk path)
   * - ``u_ch*.u_history.*.u_macro``
     - ``clk_smp``
     - 8
     - 1
     - -16.5 to -3.8
     - -12.5 to -0.0
     - -10.1 to +2.3
     - history bank inputs, for the macros' 50 ps input hold at FF
   * - ``u_ch*.u_record_fifo.*.u_macro``, write side
     - ``clk_smp``
     - 4
     - 1
     - -1.9 to +7.9
     - +0.5 to +10.5
     - +2.3 to +12.3
     - record FIFO write side, for the 50 ps input hold at FF
   * - ``u_ch*.u_record_fifo.*.u_macro``, read side
     - ``clk_acq``
     - 4
     - 1
     - -4.6 to +1.9
     - +2.0 to +8.5
     - +5.3 to +11.9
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

.. list-table:: Mean clock arrival at the registers in ps (run r13, sign-off)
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
     - 227.8
     - 176.4
     - 149.4
     - 13.8 / 10.8 / 9.4 (272 port registers)
     - 50
   * - ``clk_acq``
     - func
     - 172.0
     - 133.6
     - 113.4
     - 10.0 / 8.6 / 7.9 (279)
     - 125
   * - ``hclk``
     - func
     - 161.2
     - 118.3
     - 95.7
     - 3.1 / 3.1 / 3.2 (98)
     - 250
   * - ``scan_clk``
     - shift
     - 288.9
     - 213.7
     - 174.6
     - 95.0 / 75.4 / 65.6 (676)
     - 500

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
``scan_clk`` drives all chains through the root muxes, the root clock gates
are held open and the SRAM enables are held off, and shifting neither reads
nor writes a macro.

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

The chain figures below were traced in the database of run r13 after global
routing, from each ``scan_in`` through buffers and lockup latches to its
``scan_out``. They agree with the database and the report of the stitch stage
(``flow/scan_stitch.tcl``). The scan shift check shifted a pattern through
every chain of run r13's final netlist (``make scan_shift``: 16 chains,
11,257 flops).

.. list-table:: Scan chains (run r13, ``8_grt.odb``)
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
     - ``u_ch0.u_history``, ``u_ch0.u_history``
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
     - ``u_ch0.u_ffe``, ``u_ch0.u_descrambler``
   * - 5
     - ``clk_smp``
     - 769
     - 0
     - inverted
     - ``u_ch0.u_descrambler``, ``u_ch0.u_nco``
   * - 6
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch0.u_capture``, ``u_ch0.u_control``
   * - 7
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch0.u_control``, ``u_ch1.u_ffe``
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
     - ``u_ch1.u_descrambler``, ``u_ch1.u_capture``
   * - 10
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch1.u_capture``, ``u_ch1.u_history``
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
     - ``u_ch1.u_history``, ``u_ch1.u_history``
   * - 13
     - ``clk_smp``
     - 768
     - 1
     - true
     - ``u_ch1.u_history``, ``u_ch1.u_regs``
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

Against run r7, the ``clk_smp`` chains are five or six flops longer and the
``hclk`` chain six, which gives chains 6 and 7 an even length and a true
``scan_out``, and 11 chains start or end in another unit.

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

ECO 1 (release 1.3) used two of them, ``spare_ch0_1_8`` (``AO22x1``) and
``spare_ch1_1_9`` (``OA21x2``), whose inputs left the tie net and which are
no longer ``dont_touch``. 194 spare cells remain.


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

.. list-table:: Orientations (run r13, outline and signal pins from
   ``3_floorplan.odb``, M9 supply pins from ``8_grt.odb``). Positions in um
   from the placed outline's west or south edge, k = 0 to 20, n whole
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

Every position is the same as in run r7.


Estimates from typical-only SRAM views
--------------------------------------

The three SRAM macros have only a typical Liberty view, which all corners read
with 10% derates in place of 5%. Any figure that passes through a macro's
timing or power is therefore an estimate until views at SS and FF replace it.
The worst functional setup path at SS runs between two registers of the record
builder (run r13) and passes through no macro, and the idle power check
counts standard cells only.

.. list-table:: Figures that rest on the SRAM views (run r13 unless named)
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Value
     - Source
   * - functional hold at FF at the macro pins
     - +10.1 ps at a write data pin of ``u_ch0.u_record_fifo.u_low.u_macro``
       from ``u_ch0.u_record_builder.fifo_data[52]``, against +9.8 ps for
       the whole block, among the paths that sign-off lists
     - sign-off
   * - ``clk_acq`` hold at FF at the macro pins
     - +10.2 ps at a read address pin of
       ``u_ch1.u_record_fifo.u_high.u_macro`` from
       ``u_ch1.u_record_fifo.read_pointer[4]``
     - sign-off
   * - setup of the coefficient read into the interpolator at SS
     - +69.7 ps at ``u_ch0.u_interp.row_sum[12]`` (run r7)
     - the flow's timing of the final database, not sign-off
   * - scheduled offsets of the SRAM clock pins
     - `Skew schedule`_
     - ``make clock_check``
   * - power on the workload at TT
     - 123.2 mW, of which 88.6 mW in the macros
     - sign-off
   * - static IR drop
     - ``VDD`` 1.20%, ``VSS`` 1.14%, with 4.3 to 5.9 mW in each macro
     - sign-off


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

The port timing of release 1.2 (`Port budgets`_) therefore stands
unchanged, and a chip that integrated release 1.2 needs only the new GDS,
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

These items stay open for release 1.3.

.. list-table:: Open items for release 1.3
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - Figure
     - Cause
   * - nominal ``clk_smp`` tree
     - 246.9 ps at SS against the plan's 250 ps (run r13)
     - The tree was shortened to meet the plan (SLVT root cells, one root
       buffer). A change to the tree leaves little room.
   * - surviving mutants
     - 25, 29, 91, 92 and 103 survive, 28 of 30 and 17 of 20 caught
       (``make function`` on the release's RTL and testbench)
     - 25, 29 and 103 break rules that the specification states, and each
       rule is an assertion in the RTL that fails the bench with the mutant
       made by hand. The mutants check reads the RTL without assertions, so
       they stay survivors there. 91 and 92 change no output that any input
       can reach (``tb/README.rst``, Surviving mutants).
