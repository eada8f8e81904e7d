Floorplan
=========

``current_fw`` is a flat block of about 31,000 standard cells and twelve
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs on IHP SG13G2. The SRAMs stand in two
columns of three facing pairs, the write bus crosses the block from a strip on
the west edge to a strip on the east edge, and the rest of the logic fills a
spine between the columns and two bands across the north and the south.

Die and core
------------

The die and core are fixed figures of the RTL frozen at commit 3ec6673. They were
derived once from its synthesized netlist, after the mapper's buffers were
removed: the cells and the SRAMs cover half of a core that is 1.4 times as wide
as it is high, and a margin of 17.5 um surrounds it. The width is a whole number
of sites of 0.48 um and the height a whole number of rows of 3.78 um, and the
margins are rounded up to the same grid, so that the sites and rows fall on the
routing tracks. The height is rounded down to 421 rows, where 422 would put the
die 1,573 um² over its goal of 3,700,000 um², which leaves the utilization at
50.2 %.

.. list-table:: Fixed outline
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Cell area
     - synthesized at commit 3ec6673, without mapper buffers
     - 665,946 um²
   * - SRAM area
     - 12 x 784.48 um x 118.78 um
     - 1,118,166 um²
   * - Core area at 50 %
     - (cells + SRAMs) / 0.50
     - 3,568,224 um²
   * - Core width
     - sqrt(1.4 x core area), 4,657 sites
     - 2,235.36 um
   * - Core height
     - 421 rows
     - 1,591.38 um
   * - Utilization
     - (cells + SRAMs) / core
     - 50.2 %
   * - Margin
     - 17.5 um, rounded up to 17.76 um (x) and 18.90 um (y)
     -
   * - Die
     - core and margins
     - 2,270.88 x 1,629.18 um, 3,699,634 um²
   * - Strip
     - 45 um, whole sites
     - 45.12 um
   * - Spine
     - core width - 2 strips - 2 SRAM widths
     - 575.84 um
   * - Channel
     - 100 um, whole rows
     - 98.28 um
   * - Gap between pairs
     - pair pitch of channel + 2 SRAM heights + 15 um, rounded up to whole rows
     - 15.70 um
   * - North and south bands
     - core height - SRAM rows, 60 % north and 40 % south
     - 331.04 um and 221.42 um

The floorplan check (``make check-floorplan``, in CI) holds the die and core to
these figures and the utilization at the floorplan to 50 % within 2 points.
The floorplan stage writes these figures to ``reports/2_floorplan.rpt``. It
stops when the spine would be narrower than 100 um or the bands lower than
100 um together.

SRAM placement
--------------

The SRAMs are found by their master and grouped by the name of the lookup that
holds them. Within a group they are taken in the order of their names. In each
pair the upper SRAM is placed upright (R0) and the lower one mirrored about the
x axis (MX), so that both pin edges face the channel between them. The channel
holds the read data registers, the write drivers and the compare logic of the
group. Each channel is a whole number of rows, and its lower edge lies on a row
boundary.

.. list-table:: SRAM rows, north to south
   :header-rows: 1

   * - Row
     - West column
     - East column
   * - North
     - flow context 0 (R0) over 1 (MX)
     - flow context 2 (R0) over 3 (MX)
   * - Middle
     - policy 0 (R0) over 1 (MX)
     - policy 2 (R0) over 3 (MX)
   * - South
     - session 0 (R0) over 1 (MX)
     - pending 0 (R0) over 1 (MX)

Rows are cut 5 um around each SRAM, and a hard placement blockage fills the gap
between pairs that stand back to back.

Write bus
---------

The 160 registers fed by ``bus_in`` stand in the west strip and the 160 that
drive ``bus_out`` in the east strip. They keep these places through global
placement and are legalized with the other cells. The bus is to cross the SRAMs
and the spine on Metal5, which the SRAMs leave free.

A register whose pin lies in the row of an SRAM or a gap stands in that row. The
pins of 49 bits lie beside a channel, and a register there took its bit through
the channels of both columns, whose mouths also carry the wires of the SRAM
pins. At the mouths of run r20's channels 11 to 37 bus nets crossed on Metal3
and Metal5, and the global-route probe overflowed at one of them (Routing,
below). Those registers therefore stand in a second slot of the strip, 15 um
further in, one a row, from the channel's edge outward over the nearer SRAM: the
lower half of the channel's bits over the SRAM below it and the upper half over
the SRAM above, each half in the order of its pins. The wire from a pin to its
register runs along the strip, at most 50.2 um (``bus_in[84]``).

Pins
----

Pins are spaced evenly along their edge in the order given. The north and south
pins span the spine on Metal2, and the west and east pins span the SRAM rows on
Metal3.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``clk_fw``, ``rst_fw_n``, ``s_axis_*``
   * - South
     - ``m_axis_*``, ``verdict_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
       ``tdo``, ``tdo_en``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - West
     - ``clk_bus``, ``rst_bus_n``, ``bus_in``
   * - East
     - ``bus_out``

Signals route on Metal2 to TopMetal1. TopMetal2 belongs to the chip and holds
nothing of the block.

Power grid
----------

The chip's TopMetal2 trunks cross the block from north to south, VDD at 0.05,
0.25, 0.45, 0.65 and 0.85 of the die width and VSS at 0.15, 0.35, 0.55, 0.75
and 0.95. Under each trunk a TopMetal1 strap along the full height of the die is
the block's supply pin. Further TopMetal1 straps divide the trunk pitch into
five, so that the VDD and VSS straps alternate at a tenth of the trunk pitch and
every trunk has a strap of its own net below it. The pattern starts at its first
place inside the core, so the west strip holds a VDD strap and the west ends of
the channels a VSS strap. The bus strips lie outside that pattern, so each strip
has a VDD and a VSS strap of its own, 4 um apart about its middle. Where the
spine's rows end short of a net's next strap by more than half a pitch, a strap
stands at the row end. Metal1 rails run in the rows and are joined to the
TopMetal1 straps by via stacks.

Only the pin straps are fed, so the other straps draw their current through
Metal5 straps across the rows and over the SRAMs, and through the rails. On the
first routed layout (run f1) the strips had no strap and their rails were fed
along the rows from the channels. That gave the largest drop of the block at the
peak workload, 16.5 mV on VDD and 20.7 mV on VSS in the west strip, against at
most 2.3 mV elsewhere. In run r2 the rails alone carried the current between the
TopMetal1 straps across the channels, and Metal1 reached 0.94 of its current
density bar at a read-data register 30 um from the nearest via stack. The Metal5
straps across the rows took that to 0.62 on r2's placement (run record g2).

Across the rows, one VDD and one VSS Metal5 strap stand every 12 rows, each
centred in a row so that it clears the Metal5 pads of the rails' via stacks
(0.38 um against a spacing of 0.24 um), and they meet only TopMetal1.

The row straps are kept clear of the SRAM pin edges, which the grid stage finds
by query. A strap that would lie within 20 um of a pin edge, in the band that
holds the cells serving the pins, moves into the channel a row at a time. The
wires of those cells, and of the nets that enter the channel at its ends, run
along the pin edge on Metal3 and Metal5, and a strap there takes 7 of the 17
Metal5 tracks of its GCell row. The gap also holds a Metal5 track whatever the
track's phase, which needs 1.07 um: the strap's spacing of 0.24 um, a 0.20 um
wire, the least spacing of 0.21 um and a track pitch of 0.42 um.

Release 1.1 centred every strap in its row regardless of the pin edges. That
put a VDD strap 0.69 um above the pin edges of the lower flow context SRAMs and
a VSS strap 0.69 um above those of the lower session and pending SRAMs. No track
fits such a gap with its spacing on both sides, and the routes of the repair
rounds left signal wires in it (run records r10 and r10b). Run r16 kept the
straps a track's clearance from the edges, and its global route overflowed at
the west mouth of the east flow context channel, in the GCell row of the VDD
strap 4.47 um below the upper SRAM's pin edge (run record r16). Six straps now
stand a few rows further into the channels. The strap of the top row stands a
row lower, since pdngen places a single strap only where its offset and width
fit inside the core.

Over each SRAM the strap pattern starts 8 um above the SRAM's bottom edge,
which pdngen takes as the pattern's origin in both orientations, and its straps
stand every 10 um, VSS and VDD in turn, five of each, from 7 to 99 um above the
bottom edge. On an upright SRAM, whose pins are on its bottom edge, the nearest
strap stands 7 um from the pin edge, and on a mirrored one, whose pins are on
its top edge at 118.78 um, 19.78 um. Release 1.2's first layout (run r18) had
six of each, and the last VDD strap, from 117 to 119 um, covered a mirrored
SRAM's pin edge by 0.22 um, where the strap gap check failed. Release 1.1
started the pattern at 4 um, which put a strap 3 um from the pin edge of an
upright SRAM, in the GCells along the pin edge where run r16 overflowed, and
3.78 um from that of a mirrored one. Trial r19 kept both edges clear with a
strap every 40 um for each net; five pairs at 20 um keep more of the SRAM's
supply pins crossed. On r18's layout, five pairs and the cleared channel
mouths below took the drop from 0.245 % to 0.248 % and the worst current
density from 0.884 to 0.880 of the bar (run record m1).

The strap gap check (``make strap-gaps``) lists, for each SRAM, the narrowest
gap between its pin edge and a Metal5 supply shape over the pins' span, on
either side of the edge. It fails when a gap holds no Metal5 track with the
strap's spacing on one side and the least spacing on the other, and its
failure case (``make strap-gaps-fails``) puts a strap back at release 1.1's
offset. Over each
SRAM, Metal5 straps cross the SRAM's upright Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on VDD) and meet the TopMetal1
straps. The SRAM straps stay over the SRAMs, since they do not follow the rows,
and across the rows pdngen leaves the rails next to each of them without a via
stack to TopMetal1 (PDN-0178, PDN-0179).

At the channel mouths, where a channel between the two SRAMs of a pair opens
to the spine or a strip, the grid stage takes out every supply via and every
via pad of the rails' stacks whose centre lies within 10 um of the SRAM column
edge (``flow/pdn_mouths.tcl``). A TopMetal1 strap that runs over a column edge
otherwise drops a stack to every rail of the channel, and the pads of those
stacks take Metal2 to Metal5 tracks from the nets that enter the channel there
(Routing, below). On run r18's placement the stage took out 1,314 shapes at the twelve
mouths. The rails at a mouth are fed along their row from the channel's next
stack.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
   * - TopMetal1 (pins and straps)
     - north to south
     - 6.0 um
     - trunk pitch / 5 for each net
   * - Metal5 (over the SRAMs)
     - east to west
     - 2.0 um
     - 20.0 um for each net, five straps each
   * - Metal5 (across the rows)
     - east to west
     - 2.4 um
     - 12 rows (45.36 um) for each net
   * - Metal1 (rails)
     - east to west
     - 0.44 um
     - one row

The widths and pitches are starting values. They are set from the measured
power and drop once the block is routed.

Scan
----

Every flop outside the TAP (``u_tap``) is replaced by its scan twin before the
power grid is built. After global placement the flops are stitched into eight
chains from ``scan_in`` to ``scan_out``, taken clock net by clock net and, within
a clock net, in a serpentine over bands of 50 um. Where a chain passes to
another clock tree an ``sg13g2_dllrq_1`` lockup latch, open while the launching
clock is low, holds the bit for half a cycle. No chain ends on the first stage
of a synchronizer.

Placement
---------

Global placement aims at a cell density of 0.60. During it, a soft placement
blockage covers each channel except 20 um along either SRAM's pin edge, so
that the channels hold the cells that serve the SRAM pins and the spine keeps
its own logic. Left open, the channels took 1,800 to 2,500 cells of spine logic
each, and global routing overflowed at their mouths (run record g1).

Spare cells
-----------

The block carries islands of spare cells, so that a later fix can be made in
the metal layers alone. They are added after the scan chains are stitched, on
free legal sites, and stay where they land (FIRM): detailed placement moves the
other cells round them. A full island holds
every cell of the mix. A small island holds the cells of the commonest fixes
and a register, and is placed only to bring every register near a spare.

.. list-table:: Island mix
   :header-rows: 1

   * - Cell
     - Full island
     - Small island
     - Fix served
   * - ``sg13g2_inv_2``
     - 2
     - 1
     - inverting a signal or an enable
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - 1 each
     - gating a signal or adding a term to a condition
   * - ``sg13g2_a21oi_1``
     - 1
     -
     - adding a qualified term to an enable
   * - ``sg13g2_mux2_1``
     - 1
     -
     - selecting another source or forcing a value
   * - ``sg13g2_xor2_1``
     - 1
     -
     - inverting a bit under a condition, or a compare
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - delaying a short path for hold
   * - ``sg13g2_buf_8``
     - 1
     -
     - driving a long or heavily loaded new wire
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1
     - adding a register or a pipeline stage
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - 2 and 1
     - holding the inputs of the cells above

The inputs are tied low, at most eight pins to a tie cell (the Liberty fanout
limit), and the reset of the flop is tied high. Outputs are left unconnected.
The cells and nets of island 7 are named ``spare_07_`` followed by the cell's
kind or the net's level (``spare_07_nand2``, ``spare_07_tielo_0``,
``spare_07_low_0``), so the pattern ``spare_*`` names all of them. The spare
gates, the tie cells and the tie nets are dont_touch. The flops are not, since
the tree builder stops at a dont_touch flop (ODB-0370).

A spare flop is a sink of the ``clk_fw`` or ``clk_bus`` tree, on the clock net
of the nearest register behind the clock mux (never ``tck`` or a gated clock),
so a register added by a metal fix needs no new clock wiring and is balanced
with its neighbours. It is in no scan chain, which keeps its output unloaded.
Being a scan flop, it can still be linked into a chain by a metal fix. The
scan flush check and the floorplan check leave the spares out of their count
of chained flops, and the scan flush check fails when a spare is chained.

Islands come from three sources, in this order:

#. Full islands in proportion to the logic. The core is cut into tiles of
   about 200 um and the islands are shared among the tiles by the weight of
   their standard cells. A cell of the parser, the flow context, the verdict
   unit, the session tracker or the pending table weighs 2, any other 1.
   Synthesis flattened most gates to names such as ``_53648_``, so in practice
   only the registers of those units carry the double weight. Within a tile
   the islands stand at the centroids of slices of equal weight.
#. A full island in the channel of each SRAM, 10 um off the middle of its pin
   edge, where a fix of a table's read or write path would be made.
#. Small islands for coverage. The register farthest from every island gets
   one, until every register lies within 130 um of an island.

The proportional share is the largest for which the spare gates of all three
sources stay within 1.3 % of the logic cells (standard cells other than tie
cells and buffers). The coverage alone needs about 70 small islands, since the
registers of the strips, the channels and the bands lie far apart, so a
target of 1 % could not be met with a bound of 150 um. ``reports/7_spares.rpt``
lists each island with its kind, source and clock net, the shares tried, and
the cells by master.

Every register (flop or latch, spares excluded) must lie within 150 um of the
nearest island's centre, measured in a straight line to the mean of the
island's cell centres. This is of the order of the longest wire that a metal
fix can add from a spare's small driver without a repeater at 133 MHz, and
keeps the new wiring to a few routing GCells. The 20 um between the covering
radius and the bound takes up the moves of the bus registers, which global
placement holds where the bus stage puts them and detailed placement legalizes
(15.1 um for ``u_bus.bus_out[36]`` in run r36). The spare distance
check (``make spare-distance``) holds the sign-off layout to this bound and to
each island's mix, and fails when a spare input is driven by anything but a
tie cell or a spare output drives a net. It also gives the worst distance from
a register to a full island, which has no bound. Its failure case
(``make spare-distance-fails``) takes out the island whose loss leaves a
register farthest away.

In run r18 the stage placed 94 islands, 5 proportional, 12 in the channels and
77 small ones, with 555 spare gates, 1.29 % of 43,107 logic cells, and 299 tie
cells. In the routed layout the worst register lies 137.6 um from an island and
765.9 um from a full island.
In run r22 it placed 90 islands, 9 proportional, 12 in the channels and 69
small ones, with the same 555 gates and 291 tie cells; the worst register lay
147.2 um from an island and 765.7 um from a full island. Release 1.2's layout
(run r24b) has the same islands, and its worst register lies 147.7 um from an
island (``u_bus.bus_out[36]``) and 765.7 um from a full island.

In release 1.4's layout (run r36) the stage placed 99 islands, 3 proportional,
12 in the channels and 84 small ones, with 570 spare gates, 1.24 % of 45,869
logic cells, and 312 tie cells. After detailed placement the worst register
lies 143.2 um from an island (``u_bus.bus_out[36]``) and 753.7 um from a full
island. With islands that legalization could move and a radius of 135 um, run
r35 ended at 150.3 um. No spare cell is in use. Release 1.3's fix used 19 of release
1.2's spare cells (run record r32).

Timing repair
-------------

Before detailed placement, an SRAM output whose farthest load lies over 120 um
away gets an ``sg13g2_buf_4`` at the pin, 8 um into the channel, so that every
output keeps within its 64 fF. An SRAM data, address or control input whose
driver stands over 400 um away gets one too, since its transition limit is
0.595 ns at the slow corner, against several nanoseconds at a logic input, and
the long wire then leaves the driver's other loads. Clock pins and tie cells
are left out.

The nets are repaired for slew, capacitance and fanout before detailed
placement and again after it, each time 5 % below the capacitance limits,
since sign-off's extraction read a buffer output of run r8 at 300.01 fF
against its 300. After detailed placement setup is repaired at the slow
corner under the functional constraints, with ``scan_en`` and ``test_mode`` held by their case analysis.
Left free, their test budgets would count as crossings into ``clk_fw`` that no
mode has. The repair can string small ``rebuffer`` cells in series on a side
path and then fail on it, so every such cell in series with another is taken
out and the paths are sized again without new buffers. The cells are then
legalized again.

Clock tree
----------

The tree is built in shift mode, in which ``tck`` reaches every register
through the clock muxes. The tree builder then matches the TAP's own branch of
``tck`` to the trees behind the muxes, and the branches behind the clock gates
to the free ones. No cluster of sinks holds more than eight, since the fanout
limit of 8 binds the clock nets too, and the buffers on a branch stand at most
250 um apart.

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``, on one net for each SRAM)
are taken off the clock net while the tree is built. Each SRAM then gets an
``sg13g2_buf_8`` beside its clock pins, driven from the branch of the ``clk_fw``
tree that clocks it 0.8 ns before the mean of the registers at the slow corner.
That meets the SRAM's input hold of 1.05 ns (slow) and 0.41 ns (fast), and the
read path gains the same time. Only buffer outputs that arrive 0.05 to 0.6 ns
before that point and drive fewer than eight loads are taken, never a branch
behind a clock gate, and the nearest six are tried in turn.
``reports/11_sram_clocks.rpt`` lists the branch and the lead of each SRAM.

After the tree the port budgets are set again from the mean clock arrival.
Setup is repaired first, with the rebuffer chains taken out as after
placement, then hold at both corners with a margin of 0.05 ns. Hold repair
leaves ``scan_en`` and ``test_mode`` free, so that the shift paths are
repaired too. Hold is then repaired again under the shift constraints and the
memory BIST constraints, each in a session of its own, since in shift mode
``tck`` clocks every register and the TAP's branch meets the trees behind the
clock muxes.

A register whose input still misses setup after this repair, while the paths
from its output have 0.3 ns or more to spare, gets a later clock from up to
three ``sg13g2_buf_1`` cells in series in front of its clock pin, about 0.1 ns
each (useful skew). Registers with a port in their fan-in or fan-out keep the
tree's clock, since their arrivals set the port budgets. In shift mode ``tck``
clocks every register and every scan flop is at a port, so each must stay
within 1.2 ns of the mean arrival of ``tck`` at every corner (3 % of its period,
the bar of a block with macros). A session of the shift mode on the built tree
measures each register's room under that bar, and the tree's repair takes from
it the rise of the register's clock latency since then; a register gets another
buffer only while 0.25 ns of room is left at both corners timed, one buffer's
delay and 0.1 ns for the typical corner, which the flow does not time. The
repair rounds after routing give up to six more buffers a register under the
same bound, measured in their own shift scenes.

A builder can hang more than eight leaf buffers on the root of a small tree,
which it did on ``tck``. Any clock net with more than eight loads is therefore
split after the tree is built, its loads grouped by place into eights behind a
buffer each.

The builder matches the trees behind the muxes only coarsely. In shift mode
the 320 write-bus registers hang behind the bus clock mux, which the builder
cloned, one copy for each half of the bus, on a tree built for 320 sinks, and
the other registers behind the ``clk_fw`` mux and the TAP's branch, on trees
built for about 15,000. In run r22 the bus registers were clocked 1.52 ns
before the mean of ``tck``'s port registers at the slow corner, against the
sign-off's window of 1.2 ns (3 % of ``tck``'s period, with macros), so the
clocks check failed; release 1.2's first layout (r18) passed it. The tree stage
therefore puts delay cells (``sg13g2_dlygate4sd3_1`` while the lead exceeds
0.6 ns, else ``sg13g2_dlygate4sd1_1``) between ``tck``'s branch and the
``tck`` input of each bus clock mux, one at a time, until the registers behind
that mux come within 0.15 ns of the other registers' mean arrival at the slow
corner on the placement estimate, at most six a mux. In functional and mbist
mode the muxes pass ``clk_bus``, whose tree is unchanged. On r22's placement
(trial r24) the stage put four cells in front of one mux and three in front of
the other, which took the two halves from 1.467 and 1.181 ns early to 0.062 ns
early and 0.036 ns late. The stage's estimate read 1.467 ns where sign-off read
1.52 ns on the routed layout. In release 1.2's layout (run r24b) the stage put
in the same seven cells, and the sign-off's window for ``tck``'s port
registers in shift mode reads 0.556 ns at the slow corner, against 1.2 ns.

Routing
-------

Before global routing, a diode (``sg13g2_antennanp``) is placed beside every
SRAM input pin and beside every gate that an SRAM output drives, and a tie
cell that drives an SRAM input alone is moved beside that pin. The rows are
then legalized again. The flow's antenna check sees neither the SRAMs' own
pin wires, which take up to two fifths of the ratio on an input, nor that a
driver or diode protects a gate only from the metal layer that joins it. A
long net into an SRAM can therefore break the rule in the stream while that
check passes. The stream is held to the rule by ``make antenna-strict``
(verification notes, Sign-off scripts).

Global routing uses Metal2 to TopMetal1. Part of the capacity of Metal2 and
Metal3 is held back for pin access, which shortens detailed routing. The flow
stops at global routing while any overflow remains. Some nets pass around an
SRAM, which the placement estimate does not see, so the nets and setup are
repaired once more on their routed lengths and routed again. Antennas are then
repaired
with diodes, the rows are filled with ``sg13g2_fill_*`` cells, and detailed
routing follows. No decap cells are used, since they break M1.b.

.. list-table:: Global routing capacity held back
   :header-rows: 1

   * - Layer
     - Share
   * - Metal2
     - 35 %
   * - Metal3
     - 25 %
   * - Metal4 to TopMetal1
     - 5 %

Run f1 routed with 45 %, 35 % and 10 %. The RTL has since grown by about a
quarter of its wire, and with those shares its overflow at the SRAM column
edges no longer cleared (run record g1).

The global-route probe (``make grt-probe``) measures the margin: it routes the
database of the tree's repair with these shares and again with each raised by
5 points, and reports the overflow and the usage of each layer in bands 50 um
either side of each SRAM column edge. The stage's own route needs 6 to 50
extra iterations depending on the placement. The raised route ended without
overflow on release 1.1's placement after 42 extra iterations, and with one
GCell over on release 1.2's and four on trial r19's (run records g3, r16 to
r19). Every overflow of those runs lies between x = 1,425.6 and 1,461.6 um, most
in the first GCell column inside the east column's west edge, beside the flow
context rows. That column
holds a TopMetal1 VSS strap of the grid (x = 1,427.65 to 1,433.65 um), whose
via stacks to every rail of the channel take Metal3 and Metal5 tracks where
the nets between the spine and the east flow context channel cross the
column edge. With the rails' via stacks taken out within 10 um of the column
edges in the channels, the raised route ended without overflow after 19 extra
iterations (trial p8), and the grid stage now takes them out (Power grid,
above). On its own placement that grid still left one Metal5 GCell over, at
(1418.4, 1144.8) um, the west mouth of the east flow context channel (run record
r20). The flow context's SRAMs drive or read 281 nets each, against 217 for a
policy way and 184 for a session half, and between 11 and 37 nets of the write
bus also crossed each mouth, on their way from a pin beside a channel to a
register in the channel's row. With those registers over the nearer SRAM's
height (Write bus, above), the raised route on the tree's database of run r22
ended without overflow after 121 extra iterations, the router freeing two clock
nets of their non-default rule on the way. With the delay cells of the tree
stage (Timing repair, above), release 1.2's layout (run r24b) ended the raised
route without overflow after 10 extra iterations and the stage's own after 9,
freeing no clock net. The margin at the east column's west edge stays the
smallest: 1,293 layer GCells there were full in the raised route, against 714
at the west column's east edge (run record r25).

The final database and its DEF are streamed to GDS by KLayout with the
platform's layer map, the standard cell GDS and the SRAM's GDS.

Repair after routing
--------------------

Four repair rounds follow detailed routing, each on the routed database of the
step before it. Run r18 needed the third: the second round's repair met an SRAM
input on its own estimate, and its route left that input 0.058 ns short. Run
r22 needed the fourth: the third round swapped the inputs of one
``sg13g2_a22oi_1`` on a flow context path, and its route left an SRAM address
input 0.041 ns short. In release 1.2's layout (run r24b) the second round's
route met setup with +0.072 ns, and the third and fourth rounds changed
nothing. A round copies that database with any net that shares an
instance's name renamed, since the SPEF would map both to one string, and has
the sign-off extract it. It then reads the slow and fast parasitics and the
functional constraints, and in turn sizes up the drivers of nets over their
slew or capacitance limit (or buffers one that has no larger size), puts a
delay cell in front of each clock gate whose registers are clocked more than
0.1 ns before the mean, lists any port that meets logic directly, puts a
buffer beside any lockup latch whose clock slew exceeds 0.2 ns, repairs slew,
capacitance and fanout, and repairs setup without new buffers, by sizing and
by cloning a gate, without swapping a gate's inputs, whose gain is judged on
the old wires (run record r22). Registers still
short of setup then get later clocks as after the tree, up to six buffers
each, until their input has 0.05 ns. Hold is repaired last, in func, mbist and
shift at both corners. Unchanged cells are locked while the new ones are legalized, and the
changed nets, with every net named in the last route's markers, are routed
again with the global-route stage's shares, followed by antenna repair. The
nets named in the markers that the last route leaves are then routed again with
their wires taken out and up to 20 router iterations, and fill follows. For this route each gap between a signal net and a supply strap
named in a marker gets a routing obstruction 50 um each way along the strap,
since the router otherwise put the net back in the same gap (run record r10b).
The router reads obstructions only in the first route of a session, so this
step is a session of its own (``flow/eco_markers.tcl``), and the obstructions
are taken out before the database is written. Setup repair adds no buffer, because buffers added on estimated wires
formed a chain of 30 cells that missed by 1.6 ns once routed (run record e1).

A fifth round follows on the fourth's routed database and sign-off's
extraction of it (``flow/eco_sinks.tcl``). Each endpoint still short of setup
at the slow corner whose D pin is one of several loads of a buffer is moved to
the buffer's input net, and the two nets are routed again; no cell is added,
removed, resized or moved. The repair rounds keep every buffer, and in run
r36 they left one counter bit, ``u_back.u_stats.g_kind[1].g_port[7].count[29]``,
0.125 ns short behind the last of eight loads of a buffer. The move met that
bit but slowed the buffer's other loads, the same bit of the other ports'
counters, and sign-off read three of them 0.016 ns short (run record r36).

A sixth round, the same as the first four (``flow/eco.tcl``), follows on the
fifth's routed database and sign-off's extraction of it
(``19_eco.odb``). It gives the loads that the move slowed later clocks where
their outputs have time to spare. The bit that the fifth round moved keeps
its clock: its output is the scan output of its chain, and a register at a
port keeps the tree's clock. In run r37 the round gave the same bit of six
other ports one buffer each, and sign-off read setup at +0.026 ns, on the
moved bit (run record r37).

A round prints the number of nets whose wires it takes out itself. That count
misses nets whose wires the repair has already taken out: in the second and
third rounds of run r22 it was 0, although the nets of the resized inverter and
of the swapped gate were routed again, as their wiring in the databases before
and after the round shows. The count is therefore a lower bound, and the
router's markers and sign-off's routing and LVS checks judge the result.

Metal-only fixes
----------------

A fix after hand-off is made in metal alone, from the spare cells, on the
routed layout of its release, and every other net keeps its wiring. Wire type
``FIXED`` and dont_touch do not keep the detailed router off a net: the
functional ECO of release 1.1 changed the wiring of 19 nets that it was not
given, 11 of them clock nets (run record r14). Release 1.3's fix was the
first metal-only fix. Its stage, which runs at release 1.3's commit 0af2e41
with ``LAYOUT=eco``, ends ``make final`` and runs five scripts in the flow
folder, on release 1.2's layout in the folder ``base``:

#. ``flow/spare_taps.tcl`` refuses a start whose ``final.def`` does not have
   release 1.2's SHA-256 digest (``eco/release_1_2_final_def.sha256``,
   ``make eco-refuses``). For each bit of the issued register's session ID
   it takes the net of the bit's value with the most setup slack, the
   register's output or that of a buffer behind it, among the nets wired no
   higher than Metal4. A bit with no such net keeps its wiring and gets a
   branch from its driver to the new load: in release 1.2's layout only
   ``u_back.u_lookup.issued[8]``, whose register's net reaches Metal5. The
   session extracts parasitics, which rewrites every wire as ordered paths
   without its ``RECT`` patches, so it writes no layout.
#. ``flow/spare_eco.tcl`` reads the start DEF, finds the gates of the change by
   their connections to ``u_back.u_session.bypass``, takes for each new gate
   the nearest free spare of its kind, moves the spare's inputs off its tie
   net, joins them and the changed gate inputs to the new nets, and takes the
   wiring off every net whose connections changed. The zero test's register
   ``session_given`` is the spare flop nearest the changed gates, already on a
   leaf of the register tree; its scan multiplexer serves as the enable, and
   its enable and reset come from the nearest nets of ``u_back.odd`` and of the
   operation registers' reset. It writes that DEF, the list of changed nets
   and ``reports/eco_spares.rpt``.
#. ``flow/spare_route.py`` reads that DEF in a scratch session and makes every
   other net special, its wires, vias and patches copied into special wires,
   and of supply use, since the global router takes no capacity for the
   special wiring of signal nets. The changed nets are routed globally and in
   detail on Metal1 to Metal4. A changed net that then breaks the antenna rule
   is routed again on Metal2 and Metal3 alone, with the other changed nets
   held too, so that each piece of its wire reaches the driver before Metal4
   is made. Diodes would be new cells. In this session alone, nine of
   release 1.2's nets get an obstruction two tracks wide on each side on
   Metal2 to Metal4, in pieces of 2 um of which those within 3 um of a
   changed net's pin are left out: the worst setup path's ``_015081_`` and
   ``_015083_``, the worst hold path's capture branch
   ``clknet_7_81_0_fw_clk_regs``, the ``clk_bus`` input and ``tck`` with its
   nets ahead of the registers. Without it the fix's wires ran on the next
   track beside them and took 6.5 ps of setup, 0.6 ps of hold and 16 ps of
   ``clk_bus`` arrival (run records r29 and r32).
#. ``flow/spare_splice.py`` puts the routed entries of the changed nets into
   release 1.2's DEF and keeps every other line of it.
#. ``flow/spare_final.tcl`` reads the spliced DEF, in which every net is
   regular again, runs the router's rule check over the area of each changed
   net and the antenna check, and writes ``final.odb`` and ``final.def``. A
   marker or an antenna violation stops the stage.

The scratch route's own markers are listed and not judged. In trial e4b four
of its five markers lay against held nets at shapes that release 1.2's route
had passed, and the same checker did not find them once every net was regular
again (run record e4). The sign-off's ``[frozen]`` check compares the final
layout with release 1.2's routed database, with ``placement``,
``base_layers`` and ``clock_tree`` kept and the wires and vias of Metal5,
Via4 and the layers above held, and its count of rerouted nets must equal the
changed nets.

Flow
----

Synthesis runs in the OpenROAD flow scripts, and each later stage is a script
in ``flow/`` that reads the database of the stage before it.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Script
     - Database
   * - ``synth``
     - ``flow/config.mk``
     - ``results/ihp-sg13g2/current_fw/base/1_synth.odb``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``pins``
     - ``flow/pins.tcl``
     - ``3_pins.odb``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``4_scan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``5_pdn.odb``
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``6_global_place.odb``
   * - ``scan_chains``
     - ``flow/scan_chains.tcl``
     - ``7_scan_chains.odb``
   * - ``spares``
     - ``flow/spares.tcl``
     - ``7_spares.odb``
   * - ``detail_place``
     - ``flow/detail_place.tcl``
     - ``8_detail_place.odb``
   * - ``timing``
     - ``flow/timing.tcl``
     - ``reports/8_timing_MODE.rpt``
   * - ``place_repair``
     - ``flow/place_repair.tcl``
     - ``9_place_repair.odb``
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - ``10_cts.odb``, ``11_cts_repair.odb``
   * - ``global_route``
     - ``flow/global_route.tcl``
     - ``12_global_route.odb``
   * - ``detail_route``
     - ``flow/detail_route.tcl``
     - ``13_detail_route.odb``
   * - ``eco``
     - ``flow/eco_prepare.tcl``, ``flow/eco.tcl``, ``flow/eco_markers.tcl``,
       ``flow/eco_sinks.tcl``, ``mk/eco.mk``
     - ``14_eco.odb`` to ``17_eco.odb`` (rounds 1 to 4), ``18_eco.odb`` (critical
       sinks), ``19_eco.odb`` (round 6)
   * - ``final`` (release 1.2's layout)
     - ``flow/final.tcl``
     - ``base/final.odb``, ``base/final.def``
   * - ``final`` (release 1.3's fix)
     - ``flow/spare_taps.tcl``, ``flow/spare_eco.tcl``, ``flow/spare_route.py``,
       ``flow/spare_splice.py``, ``flow/spare_final.tcl``, ``mk/spare_eco.mk``
     - ``final.odb``, ``final.def``
   * - ``gds``
     - ``Makefile``
     - ``final.gds``

All of them lie under ``build/flow``. Release 1.2's layout is built in its
folder ``base`` from a copy of the RTL with release 1.3's change taken out,
and the synthesis of release 1.3's RTL, which the sign-off proves the final
netlist against, in the flow folder itself. The synthesis digest names the
copy's files as the RTL's, so a base folder of release 1.2 with its digests
is kept. A stage runs again when the content of
its scripts, constraints or sources changes, and with it every stage after it.
Each of ``place_repair``, ``cts``, ``global_route`` and ``final`` also writes
``reports/N_timing_MODE.rpt`` for its database in every mode, with the mean
clock arrival of each clock once the tree is built. ``make picture`` draws the
routed layout (cell density, SRAMs and clock wiring) into ``runs/layout.png``,
and ``PICTURE=9_place_repair`` draws the placed one instead.
``make check-floorplan`` holds the placed database to this floorplan, and
``make check-floorplan-fails`` shows the check failing on a database with one
SRAM turned upright.
