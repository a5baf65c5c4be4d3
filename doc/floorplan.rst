Top-level floorplan
===================

The top level ``harq_top`` is one row of eight hardened carrier partitions
(``u_part0`` at the west to ``u_part7`` at the east) standing on a strip of
standard cells along the south edge. Every partition is placed R0 with its pin
edge facing south onto the strip. The strip holds the top's own logic and every
bus that runs west to east, so that no horizontal top-level wire crosses a
partition. Plain channels between the partitions carry buffers and vertical
wires only. The figures below are for the partition of 62.208 x 182.52 um,
sized at 54% utilization of its synthesized area (run ``part-cts-2``), larger
than the 58 x 172 um first planned.

.. image:: images/harq_top_placed.png
   :width: 100%

Outline
-------

The outline follows from the partition size and the margins in the table. The
partition origins are kept on a 0.576 um grid, the common period of the M3,
M5 and M7 tracks (0.036, 0.048 and 0.064 um), so that the top's vertical
tracks meet the partition pins on track. The strip height is kept on an
8.64 um grid, the common period of the 0.27 um rows and the M4 and M6 tracks,
so that the partitions' horizontal tracks line up with the top's as well.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - value (um)
   * - channel cap
     - required
     - 12.0
   * - partition pitch
     - largest multiple of 0.576 not above 62.208 + 12.0
     - 73.728
   * - channel
     - pitch less partition width
     - 11.520
   * - west margin
     - 20 rounded up to 0.576
     - 20.160
   * - east edge of ``u_part7``
     - 20.160 + 7 x 73.728 + 62.208
     - 598.464
   * - die width
     - 598.464 + 20, rounded up to 0.576
     - 618.624
   * - strip
     - 60 rounded up to 8.64
     - 60.480
   * - die height
     - 60.480 + 182.520 + 8, rounded up to 0.27
     - 251.100
   * - core
     - die less 1.08 (four rows) on every side
     - 616.464 x 248.940

The die is 618.624 x 251.100 um, a ratio of 2.46 with the long side west to
east. The east margin comes out at 20.160 um and the north margin at 8.100 um.
The outline is recomputed from the partition abstract whenever it changes, and
is frozen with the RTL at these figures.

Strip
-----

The strip height is set by horizontal wires. M4 and M6 give 20.8 and 15.6
tracks per micrometre, 2,205 tracks over 60.48 um. Just west of the centre
about 1,200 signals cross the strip (the western partitions' heads, the LLR
bus, the result lanes, grants, the register bus and feedback chain, and the
occupancy, BIST and time signals), which uses 54% of them before the supply
straps are counted.

Four placement fences hold cells where the data flow needs them:

.. list-table::
   :header-rows: 1

   * - fence
     - place
     - cells
   * - ``llr_west``
     - a 6 um column across the strip at the west edge of the core
     - registers loaded from ``llr_in``
   * - ``llr_centre``
     - a 6 um column across the strip under the centre channel
     - the next LLR register stage
   * - ``llr_east``
     - a 6 um column across the strip at the east edge of the core
     - registers that drive ``llr_out``
   * - ``feedback_output``
     - the north 16 um of the centre channel and the north margin above it
     - registers that drive ``fb_valid`` and ``fb_data``

The LLR fences split the bus into two equal hops of about 300 um. Without
them the placer is free to slide the stations along the strip, and the first
placement lost 129 ps on ``llr_out``. Each channel carries a soft placement
blockage, so that only the buffers of repair land there. The centre channel
leaves its north 16 um open for the feedback output register. The rows in the
channels are 9.8 um long between the partition halos of 1.08 um, and each gets
its own taps.

The top's cells gather at the partition pins along the north edge of the
strip, where the horizontal buses also run. During global placement a band
6.48 um deep under the pin edges is held to 30% density. It is taken away
before legalization. On the 63.9 x 188.5 um partition of an earlier abstract
it cut the global route's overflow at the centre from 1,065 to 593 tracks at a
placement density of 0.45. On the current partition the worst setup slack is
93 ps better with it than without. A density of 0.35 cut the overflow to 112
tracks but cost 235 ps of setup slack, so 0.45 is kept.

Pins
----

Pins stand on the edge that faces their outside partner and follow the data
flow along it. West and east pins alternate between M4 and M6, south and north
pins between M5 and M7 (south pins on M5 only).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - stretch
   * - west
     - ``llr_in_valid``, ``llr_in`` from bit 0
     - the strip, 1.5 to 59.0 um
   * - west
     - grant, then occupancy release
     - above the strip to the north end
   * - east
     - ``llr_out_valid``, ``llr_out`` from bit 0
     - the strip, 1.5 to 59.0 um
   * - east
     - for each decoder *K* from 0 up, ``jobK`` then ``resK``
     - four equal bands above the strip
   * - north
     - ``fb_valid``, ``fb_ready``, ``fb_data``
     - centred on the centre channel, 0.384 um apart
   * - south
     - ``clk`` at the centre of the channel between ``u_part3`` and ``u_part4``,
       ``rst_n``, ``test_mode`` and ``scan_en`` west of it, then ``reg_clk``,
       ``reg_rst_n`` and the register port east of it
     - the centre, 0.576 um apart
   * - south
     - for partition *p*, its chains 7 *p* to 7 *p* + 6 and the top chain
       56 + *p*
     - under the partition's own scan pins

The LLR bus enters and leaves straight into the strip, so its stations need no
vertical wiring. The 861 east pins cannot all face the strip. Above it they
are spread over the whole edge and reach the strip through the 20 um east
margin, where their port registers stand.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018, 0.27
   * - M5
     - straps over the strip, margins and channels
     - 0.12, 5.4 per pair
   * - M7
     - straps over each partition, onto its M6 supply pins
     - 0.544, 5.4 per pair
   * - M8
     - mesh
     - 1.6, 10.872 per pair
   * - M9
     - mesh
     - 1.6, 10.8 per pair

The M5 pitch puts at least one strap of each net in every channel. The M5
straps over the north margin reach the mesh only down the channels, so the M8
pitch is the one nearest 10.8 um that centres a pair on the north margin. The via arrays
between M6 and M7, M7 and M8, and M8 and M9 use cut pitches of 0.078, 0.08 and
0.114 um, because the default arrays break the V6, V7 and V8 spacing rules.

The mesh is fed at bumps on a 50 um grid for each rail, VDD and VSS 25 um
apart along x. Each bump is taken as a 16 um pad and feeds every M9 strap of
its net under it at three points, 6 um apart. These points are the sign-off's
power sources and are written from the layout. The top's share of the static
drop is 2%.

Clock
-----

``clk`` enters at the centre of the south edge. Its tree is built after
detailed placement from ``BUFx12f_ASAP7_75t_SL`` cells, in clusters of up
to 64 sinks within 80 um, with a skew bound of 40 ps and wires estimated on
M5. The top's registers are balanced among themselves, those behind clock
gates included. The super-low threshold and the large clusters took the
mean register latency at the slow corner from 410 ps, with the
low-threshold buffer and the tree builder's own clusters, to about 300 ps
(the trials are in the run record of the top-level layout, section Clock
tree).

The partitions' ``clk`` pins are left off the clock while the tree is
built, because the tree builder would balance them against the top's
registers as sinks. Each pin is then fed by a buffer of its own, just south
of the pin, from a net of the ungated tree. The tap and the drive of that
buffer (``BUFx2`` to ``BUFx12f``) are chosen by the timer so that the
partition's registers stand 150 ps behind the mean of the top's registers
at the slow corner, aiming within 5 ps. The partition's own insertion delay is
read from its timing view, midway between its shortest and longest clock
tree path at the slew at the pin, so a new view needs no change to the
flow. The partition's tree gains more at the fast corner than the top's
trunk does, so the offset is smaller there.

.. list-table:: Clock arrival in run ``top-route-3`` (ps)
   :header-rows: 1

   * - quantity
     - slow corner
     - fast corner
   * - mean latency of the top's registers, tree stage
     - 294
     - 195
   * - the same, routed and extracted
     - 285
     - 188
   * - partition insertion delay, from the view
     - 209 to 213
     - 130 to 133
   * - partition registers behind the top's, tree stage
     - 145 to 157
     - 87 to 99
   * - the same, routed and extracted
     - 145 to 162
     - 85 to 105

After routing, the repair stage measures the offsets again on extracted
wires and swaps the feed buffer of each partition that is off by more
than 5 ps.

``reg_clk`` has a tree of its own from its pin beside ``clk``. During scan
shift the tester drives both clocks in step and the paths between them
are timed, so a chain of 16 clock buffers at the root of ``reg_clk`` puts
its registers at the mean of the core registers, 2 ps early at both
corners. The chain is made of the clock buffer because its delay at the
fast corner is 0.74 of that at the slow one, near the 0.70 of the core
tree. The delay cells give 0.50 to 0.60, and a chain of them that met the
mean at the slow corner left the port registers 45 ps early at the fast
one. The few shift hold misses that remain on the crossings are repaired
with scan shift loaded as a second mode at the fast corner.

Setup is repaired at the slow corner and hold at the fast one with a
margin of 10 ps, after the tree and again on the global routes. The
placement stages before the tree time an ideal clock with the latencies
planned for it: 300 ps at the top's registers and 231 ps at each
partition's ``clk`` pin, as derived in the partition port budgets (section
Clock offset).

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. The partitions
block M1 to M6, so only M7, which is vertical, passes over them, and every
west-east wire stays in the strip. Global routing holds back 45% of M2 and
M3 for the pin access of the rows and 25% of M4 to M7. It is judged before
detailed routing starts: a route that leaves a gcell edge short of tracks
stops the flow.

Repair on the global routes buffers only for the limits and for timing.
The router's cures of nets that switching neighbours may disturb answer no
limit of the sign-off, and on the first global route they added 14,660
buffers and left setup 39 ps and hold 25 ps worse, so they are switched
off. In run ``top-route-3`` no gcell edge is short of tracks after
repair, and detailed routing ends with no violation. The remaining setup
and hold misses are then repaired on the extracted database, and only the
nets that the repair touched are routed again.

The rows are then filled with filler cells, and the taps stay where they
are. Decap cells are not used, because their M1 shapes would stand next to
routed wires. The DEF is written before extraction, which drops the
router's patches, and the parasitics of the final database are extracted
with the kit's rules into its SPEF.

Scan
----

The top's scan flops form chains 56 to 63, of 959 or 960 flops each in the
current netlist. After global placement the strip is cut into eight stretches
of equal flop count from west to east, one chain each, matching the scan pins
under the partitions. A chain climbs the
west half of its stretch in 5.4 um bands and comes back down the east half,
so it starts and ends at the south edge. The register-port flops end the
chain that covers them, because that clock's short tree would make a shift
from them into a core flop race. The twelve synchronizer stages stay off the
chains.
