Current-FW integration notes
============================

Current-FW sits between the MAC aggregator and the shared packet buffer of the switch. The aggregator's merged stream enters on the north edge, the same stream leaves on the south edge ten cycles later, and the verdict port on the south edge tells the packet buffer, for each frame, whether to commit it. The packet buffer's own write bus crosses the block from west to east on ``clk_bus`` and is only delayed by two register stages. This note lists what the surrounding chip must do. The ports, registers and frame formats are specified in the interface specification.

Packet buffer
-------------

The egress stream has no ``tready``, so the packet buffer must accept a beat in every cycle in which ``m_axis_tvalid`` is high. The verdict of a frame comes exactly 15 ``clk_fw`` cycles after its last beat entered the block, that is five cycles after the frame's last beat has left the egress. The packet buffer must therefore hold each frame until its verdict, and match verdicts to frames by the tag, which the aggregator must keep unique among the frames that can be inside the block and the buffer at once.

A reset of ``clk_fw`` cuts the frames that are inside the block. Their beats stop without ``tlast`` and they get no verdict. The packet buffer must discard a frame that has no ``tlast`` when ``m_axis_tvalid`` stays low for more than 16 cycles, or when it sees its own copy of ``rst_fw_n``.

MAC aggregator
--------------

``s_axis_tready`` is low during a reset, for the 3,072-cycle table fill after it, and during a memory BIST run. When it rises, the block discards everything up to and including the first beat with ``tlast``, since it cannot tell whether the aggregator is in the middle of a frame. The aggregator should send a short idle frame first after a reset. ``s_axis_tuser`` must be held for the whole frame.

Switch CPU
----------

After every reset and every memory BIST run the policy table is empty, and every SOME/IP message is denied with ``NO_RULE`` until the CPU loads the rules again through management frames on port 8. Connection entries are empty too, so established TCP connections are dropped with ``TCP_UNKNOWN`` until each direction sends a SYN again. Registers keep their values through a BIST run.

The CPU computes a rule's set as ``service[7:0] XOR method[7:0]`` and chooses a free way. Management frames pass the egress with the replies written in place, and the switch must deliver them back to the CPU.

Traffic that the block does not screen
--------------------------------------

IPv6, non-IP EtherTypes, VLAN-tagged management frames and TCP or UDP outside ``PORT_RANGE`` pass unscreened with reason ``NOT_SCREENED``. Where SOME/IP over IPv6 is possible on a port, the switch must filter it elsewhere. A TCP frame with a wrong checksum is dropped only after its messages have been looked up, so their effect on the session order and the pending table stands. A SYN of a live connection entry never replaces it. A client that restarts on the same addresses and ports must wait for its entry to expire (the connection timeout in ``TIMEOUT``) or free it with an RST, and a connection blocked after a denied message stays blocked until its entry expires.

Outline and pins
----------------

.. include:: integration_figures.rst
   :start-after: .. outline begins
   :end-before: .. outline ends

Each signal pin is a rectangle 0.2 um wide that reaches 1.0 um into the die from its edge, and the pins of an edge are spaced evenly in the order of the table. The north and south pins lie over the spine between the SRAM columns and the west and east pins beside the SRAM rows. The chip must reach each pin from outside the outline on the pin's layer. In the abstract Metal1 to TopMetal1 are obstructed over the whole die, and TopMetal2 is left to the chip.

Supply
------

VDD and VSS are joined by the chip's TopMetal2 trunks, which cross the block from north to south, VDD at 0.05, 0.25, 0.45, 0.65 and 0.85 of the die width and VSS 0.1 of the width further east. The block's supply pins are the TopMetal1 straps directly under those trunks, five for each rail along the full height of the die. The chip must join each trunk to its strap with TopVia2 along the strap's whole length. The block draws nothing on TopMetal2.

.. include:: integration_figures.rst
   :start-after: .. trunks begin
   :end-before: .. trunks end

Clocks
------

The three clocks are asynchronous to each other and may start in any order. With ``test_mode`` high, a multiplexer at the root of the ``clk_fw`` tree and another at the root of the ``clk_bus`` tree pass ``tck`` instead, so that ``tck`` clocks every register.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 24 48

   * - Port
     - Period
     - Uncertainty, setup and hold
     - Drives
   * - ``clk_fw``
     - 7.5 ns (133 MHz)
     - 0.25 ns, 0.05 ns
     - The firewall pipeline, the tables and the memory BIST controller
   * - ``clk_bus``
     - 8.0 ns (125 MHz)
     - 0.25 ns, 0.05 ns
     - The two stages of the write bus
   * - ``tck``
     - 40 ns (25 MHz)
     - 1.0 ns, 0.05 ns
     - The TAP, and every register in scan test

Each clock has a tree of its own in the block. Its insertion delay is given as the mean arrival of the clock at the registers that it drives, at each corner. The port budgets count from that arrival, so the chip's registers at the interface are timed as intended when the chip's clock reaches them at the same time, that is when the chip delivers the clock to the block's port earlier than to those registers by the insertion delay.

.. include:: integration_figures.rst
   :start-after: .. clocks begin
   :end-before: .. clocks end

The functional and memory BIST modes differ only in the SRAMs' BIST enable, so their arrivals are the same. In the shift mode ``tck`` reaches every register through the multiplexers.

Port budgets
------------

The budgets are those of the block's constraints, arranged by clock and interface. Each counts from the clock edge at the block's registers, at the mean arrival of the previous section. For an input, the maximum delay is the latest time after that edge at which the chip may change the input at the port, and the minimum delay the earliest. For an output, the maximum delay is the part of the cycle that the chip needs between the port and its own register, and with a minimum delay of zero the chip's path from the port must at least cover that register's hold time. Every input is taken as driven by an ``sg13g2_buf_4``, every output as loaded with 20 fF, and cell and wire delays are derated by 5 % early and late.

.. list-table:: Port budgets in the functional and memory BIST modes
   :header-rows: 1
   :widths: 44 8 12 18 18

   * - Ports
     - Dir
     - Clock
     - Maximum delay
     - Minimum delay
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``
     - in
     - ``clk_fw``
     - 3.0 ns
     - 0 ns
   * - ``s_axis_tready``, ``m_axis_*``, ``verdict_*``
     - out
     - ``clk_fw``
     - 3.4 ns
     - 0 ns
   * - ``bus_in``
     - in
     - ``clk_bus``
     - 4.0 ns
     - 0 ns
   * - ``bus_out``
     - out
     - ``clk_bus``
     - 4.0 ns
     - 0 ns
   * - ``tms``, ``tdi``, ``test_mode``, ``scan_en``
     - in
     - ``tck``
     - 12.0 ns
     - 0 ns
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck``
     - 12.0 ns
     - 0 ns
   * - ``rst_fw_n``, ``rst_bus_n``, ``trst_n``
     - in
     - none
     - 7.5 ns to every register
     - no hold check
   * - ``scan_in``, ``scan_out``
     - in, out
     - none
     - 7.5 ns, held still by ``scan_en``
     - no hold check

The ``tck`` budgets are 0.3 of its period. In the shift mode every input other than the clocks and resets, ``bus_in`` and the stream inputs included, takes 12.0 ns and 0 ns against ``tck``, every output likewise, and the resets keep their bound of 7.5 ns.

Resets
------

Each reset is asserted asynchronously and must be held for at least its minimum length while its clock runs. ``rst_fw_n`` and ``rst_bus_n`` are released through a two-stage synchronizer in their own domain, which ``test_mode`` bypasses, and ``trst_n`` acts on the TAP directly.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - After the release
   * - ``rst_fw_n``
     - 4 ``clk_fw`` cycles
     - The block fills its tables with zeros and raises ``s_axis_tready`` about 3,080 ``clk_fw`` cycles later
   * - ``rst_bus_n``
     - 4 ``clk_bus`` cycles
     - ``bus_out`` is zero until the fourth rising edge of ``clk_bus``
   * - ``trst_n``
     - 1 ``tck`` cycle, with ``tms`` high while it rises
     - The TAP is in Test-Logic-Reset with ``IDCODE`` selected

The resets are independent and may be asserted and released in any order, but each must be asserted once after power-up. A memory BIST request must follow the release of ``rst_fw_n``, since a request that is already pending at the release is taken as old and starts nothing. The effect of each reset is specified in the interface specification, section Clocks and resets.

Write bus
---------

The packet buffer's 160-bit write bus enters on the west edge as ``bus_in`` and leaves on the east edge as ``bus_out`` two ``clk_bus`` cycles later, through two register stages and no logic. Both stages clear on ``rst_bus_n``.

.. list-table:: Write bus registers
   :header-rows: 1
   :widths: 16 34 50

   * - Stage
     - Registers
     - Place
   * - First
     - ``u_bus.west_stage[159:0]``, fed by ``bus_in``
     - West strip, in the row of its pin, or over the nearer SRAM's height where the pin lies beside a channel
   * - Second
     - ``u_bus.bus_out[159:0]``, driving ``bus_out``
     - East strip, placed as the first stage

The write bus has no path to or from ``clk_fw`` in functional operation, and the two clock trees meet only where a scan chain passes from one to the other.

Test access and memory BIST
---------------------------

The block's own TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. The chip's test controller reaches it on ``tck``, ``tms``, ``tdi`` and ``trst_n``. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high only in Shift-IR and Shift-DR, so the chip can share one test data line between several TAPs. Instruction and data registers shift least significant bit first.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 18 8 10 64

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32
     - 0x1000_0001, selected after reset
   * - ``MBIST_CTRL``
     - 0x8
     - 1
     - Update-DR with 1 requests a memory BIST run, captures 0
   * - ``MBIST_STATUS``
     - 0x9
     - 16
     - Captures ``{busy, done, 2'b00, fail[11:0]}``
   * - ``BYPASS``
     - 0xF
     - 1
     - Captures 0, and every undefined code selects it too

A memory BIST run is started and read as follows, with ``clk_fw`` running and ``rst_fw_n`` released:

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms`` high, and go to Run-Test/Idle.
#. Shift 0x8 (``MBIST_CTRL``) into the instruction register and pass Update-IR.
#. Shift a single 1 into the data register and pass Update-DR. The request crosses into ``clk_fw``, and ``s_axis_tready`` falls at the next frame boundary, or within one ``tck`` period and 6 ``clk_fw`` cycles when no frame is open at the ingress.
#. Shift 0x9 (``MBIST_STATUS``) into the instruction register. Each pass through Capture-DR and 16 Shift-DR cycles then reads the status, ``fail[0]`` first and ``busy`` last.
#. Read the status until ``busy`` is low and ``done`` high. A run takes 64,590 to 64,591 ``clk_fw`` cycles (0.48 ms) from Update-DR to the rise of ``s_axis_tready`` at a ``tck`` of 25 MHz, when no frame is open. ``fail`` bit *n* is then set for each SRAM *n* that gave a wrong read, so the run passed when all twelve bits are zero. ``tck`` must run from Update-DR to the last read of the status.

The SRAM of each ``fail`` bit is listed in the interface specification, section Memory BIST. A run leaves every table empty, so the switch CPU must load the policy table again afterwards.

Scan test
---------

Every register outside the TAP and the spare cells is a scan flop on one of eight chains from ``scan_in[n]`` to ``scan_out[n]``. Where a chain passes from one clock tree to another, an ``sg13g2_dllrq_1`` lockup latch, open while the launching clock is low, holds the bit for half a cycle and adds no shift cycle. The TAP's registers and the SRAMs are not in the chains, and the SRAMs are tested by the memory BIST. In functional operation and during a memory BIST run, ``test_mode`` and ``scan_en`` must be held low.

.. list-table:: Ports in scan test
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Setting
   * - ``test_mode``
     - High for the whole test. Every register is clocked from ``tck``, and every reset pin follows its reset port.
   * - ``scan_en``
     - High to shift, low for a capture cycle
   * - ``tck``
     - Scan clock, at most 25 MHz
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain inputs and outputs, with the shift mode's budgets of 12.0 ns against ``tck``
   * - ``rst_fw_n``, ``rst_bus_n``
     - High, since a low level clears the registers directly
   * - ``trst_n``
     - High in the flush check
   * - ``clk_fw``, ``clk_bus``
     - Not used

.. include:: integration_figures.rst
   :start-after: .. scan begins
   :end-before: .. scan ends

The sign-off shifts a marker through every chain of the final netlist and checks its length and one capture cycle (``make scan-flush``).

Spare cells
-----------

The block carries islands of unused cells, so that a later fix can be made in the metal layers alone. Every cell and net of an island is named ``spare_NN_`` followed by its kind, for example ``spare_07_nand2``, ``spare_07_flop`` and ``spare_07_low_0``. A full island holds two ``sg13g2_inv_2``, an ``sg13g2_nand2_2``, an ``sg13g2_nor2_2``, an ``sg13g2_a21oi_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an ``sg13g2_buf_2``, an ``sg13g2_buf_8`` and an ``sg13g2_sdfrbpq_1``. A small island holds one each of ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_buf_2`` and ``sg13g2_sdfrbpq_1``. Full islands stand beside the pin edge of every SRAM and where the logic is densest, and small ones bring every register within 150 um of an island. The placement report of the flow, ``reports/7_spares.rpt``, lists each island's place, kind and clock. Release 1.3 uses 19 of the spare cells, 12 NOR gates, 5 NAND gates, an inverter and the flip-flop ``spare_62_flop``, in islands 21, 26, 28, 32, 46, 52, 62, 65, 71, 72, 78 and 85, whose outputs now drive nets of the design and whose inputs left their tie nets. The ECO's report ``reports/eco_spares.rpt`` lists them. ``spare_62_flop`` holds the register ``u_back.u_lookup.session_given``; its scan multiplexer serves as its enable, so it is on no scan chain, and a pattern set for the block must treat it as a flop that is not scanned.

The spare gates' inputs are tied low by ``sg13g2_tielo`` cells and their outputs are open. Each spare flop's reset is tied high, its data and scan inputs are tied low, and its clock pin is a sink of the ``clk_fw`` or ``clk_bus`` tree, so it toggles with that clock and draws its clock power. It is in no scan chain. A fix that uses a spare takes its inputs off the tie net, and one that uses a flop as a register should link it into a chain. The spares are in the netlists of the hand-off and are simulated with them.

Power
-----

The power figures are those of the sign-off of the routed layout at the slow corner in the functional mode. The switching activity comes from two bench runs, the peak workload (``+test=peak``) and the message-rate workload (``+test=msgrate``), each counted over the window given. The runs are simulated without cell delays, so glitch power is left out. The supply grid and the chip's trunks are sized for 1.25 times the larger of the two powers. The drop is static, and the current density is that of the worst element of the supply nets as a share of 70 % of its layer's average DC limit in the technology LEF.

.. include:: integration_figures.rst
   :start-after: .. power begins
   :end-before: .. power ends

Releases
--------

Release 1.1 changes one rule of the interface specification (TCP, Blocked segments). A segment whose connection entry is blocked while the segment is inside the block is dropped with ``TCP_BLOCKED`` whatever its lookup gave, or with ``CHECKSUM`` when its TCP checksum fails. In release 1.0 a segment that its lookup had already dropped as ``TCP_AHEAD`` kept that reason, and a SYN of the live entry with a failed TCP checksum got ``TCP_BLOCKED``. Both releases drop these frames, so only the reason and the counters of reasons differ.

Release 1.1 was made as a functional ECO on the routed layout of release 1.0. It adds 27 cells beside the flow context and the parser: 26 gates of the change, which seven registers of the parser's frame end now read, and a buffer for an outcome index register that had reached the library's fanout limit of 8. The 61 nets that connect the new cells were routed again. No cell of release 1.0 moved or changed size, and the clock tree, pins, outline and supply grid are those of release 1.0. The router also chose other wiring for 19 nets at their pins, 5 beside the new cells and 14 away from them, 11 of these clock nets. The abstract (``current_fw.lef``) and the functional and BIST constraints of the hand-off are those of release 1.0, byte for byte. The timing views differ by at most 3.6 ps at the slow corner, 2.1 ps at the typical and 1.2 ps at the fast one, and the shift-mode constraints take their port budgets from another reference register, with the same delays (run r14, compared with r13's views).

Release 1.2 has the function of release 1.1, and its layout is made anew from the synthesis of that RTL. It adds the spare cells of the section above, keeps the Metal5 supply straps clear of the SRAM pin edges, and corrects the specification's statement of when a segment's lookup sees a block, which the design already met (interface specification, TCP, Blocked segments). The outline, the ports, the pins with their order and shapes, and the TopMetal1 supply pin straps are those of release 1.1, so the chip's abstract, pin planning and trunk taps are unchanged: the sign-off's ``[frozen]`` check and ``make supply-pins`` find them equal in release 1.2's layout (run r24b). The abstract (``current_fw.lef``) of the earlier layout of release 1.2, run r18, was release 1.1's of run r14, byte for byte; that of run r24b was not compared with them, since neither file was kept. Cell placement, the clock tree, the timing views and the power figures are new and are given in the figures of this note.

Release 1.3 refuses a REQUEST or REQUEST_NO_RETURN with session ID 0x0000 under an allow rule with ``SESSION_ORDER`` (interface specification, Session order). A client that sends requests without session handling, with session ID 0x0000, must therefore be served by an allow-untracked rule or the default allow, and the switch CPU must load the policy table accordingly. Its layout is release 1.2's routed layout with a fix in metal alone: 19 spare cells of 12 islands make the zero test of the session ID, register it in the spare flip-flop ``spare_62_flop`` and turn off the three picks of the session order decision when it is 0x0000 (floorplan notes, Metal-only fixes). No cell is added, removed, moved or resized, the clock tree and the fill are release 1.2's, and the wiring of every other net is kept. The outline, the ports, the pins and the supply pin straps are release 1.2's, and the abstract (``current_fw.lef``) was written again from the ECO's layout. Run r32 signed that layout off, and its masks differed from release 1.2's in Metal1 to Metal4 and Via1 to Via3 alone.

Release 1.4 mends four faults of release 1.3 (interface specification, Memory BIST, TCP and Pending table). A memory BIST request now runs on an idle ingress, within one ``tck`` period and 6 ``clk_fw`` cycles of Update-DR, the fail flags read after ``rst_fw_n`` are the last run's, the skip of an overlapping TCP segment no longer wraps at 2^32, and entries expire by their age alone at any load. Its layout is made anew from synthesis, so every mask changes. The outline, the ports, the pins with their order and shapes, and the TopMetal1 supply pin straps are release 1.1's, so the chip's abstract, pin planning and trunk taps are unchanged. Cell placement, the clock tree, the timing views and the power figures are new.

Hand-off views
--------------

The views of the block are made from its routed database by ``make handoff FLOW_DIR=build/NAME``. They are written to ``build/NAME/handoff``, or to the folder named by ``HANDOFF_DIR``. The target takes ``final.odb`` and ``final.gds`` of the flow folder as they stand and runs no flow stage, so ``make final gds`` comes first. The power figures come from the sign-off of the same layout, so ``make signoff`` must have run too. Its output is found in ``build/signoff/NAME`` and beside it in ``NAME-msgrate`` and ``NAME-checks``, or in the folder named by ``SIGNOFF_OUT``. The GDS is copied, and every other view is written by an OpenROAD script ``flow/handoff_*.tcl``. The netlists are written by ``write_verilog``, with ``-include_pwr_gnd`` for the one with supply pins, and the abstract by ``write_abstract_lef``.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``current_fw.gds``
     - Layout, the flow's stream of the routed database
     - none
   * - ``current_fw.lef``
     - Abstract with the signal pins, VDD and VSS as pins on the five TopMetal1 straps under the trunks, and Metal1 to TopMetal1 obstructed over the whole die
     - none
   * - ``current_fw.v``
     - Routed netlist without supply pins, for timing
     - none
   * - ``current_fw_pg.v``
     - Routed netlist with VDD and VSS on every cell and SRAM, for LVS
     - none
   * - ``current_fw_slow.spef``, ``current_fw_typ.spef``, ``current_fw_fast.spef``
     - Parasitics of the routed nets
     - slow, typical, fast
   * - ``current_fw_slow.lib``, ``current_fw_typ.lib``, ``current_fw_fast.lib``
     - Timing model of the block (cell ``current_fw``)
     - slow, typical and fast, functional mode
   * - ``current_fw_func.sdc``, ``current_fw_mbist.sdc``, ``current_fw_shift.sdc``
     - Constraints of the block as read on the routed layout
     - functional, memory BIST and scan shift
   * - ``current_fw_power.txt``
     - Power, supply currents, drop and current density from the sign-off, which the supply grid is sized for
     - slow, functional mode

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - 1.12 times nominal
   * - typical
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - nominal
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C
     - 0.88 times nominal

The parasitics are extracted with the platform's rules, which are nominal, and every capacitance is scaled for the corner as the sign-off does. Via resistances are those of the kit's technology LEF.

The timing models are made by ``write_timing_model`` in the functional mode, with ``test_mode`` and ``scan_en`` low and the SRAMs on their functional ports. Each corner is made in a session of its own with only that corner's Liberty and parasitics loaded, since with several corners loaded the fast model took the slow clock-to-output times and would hide hold misses at the chip. The functional constraints are read without their driving cell, which would otherwise be counted into every arc through the clock ports. The arcs count from the block's clock ports, so they contain the block's clock insertion delay and the 5 % derates of its constraints. VDD and VSS appear in the models as input pins without arcs. The memory BIST and scan modes have no timing model and are timed at the chip with the netlist, the parasitics and their constraints.

The constraints are written by ``write_sdc`` after each mode's file has been read on the routed layout with the parasitics of all three corners, once the tree is taken as built. The port delays are plain numbers, and each counts from the clock pin of a register near the mean clock arrival, named with ``-reference_pin``. One pin serves all three corners, the one closest to the mean at every corner, so at a single corner a budget can differ by some picoseconds from the sign-off's, which chooses the pin for each corner alone. These pins exist only in the netlist, so the constraints serve timing of the block with ``current_fw.v`` and not with the abstract and the timing model.

Power figure file
~~~~~~~~~~~~~~~~~

``current_fw_power.txt`` holds one figure a line, its name and then its value, with the unit in the name. It is written by ``flow/handoff_power.tcl`` from the sign-off report of the peak workload (``SIGNOFF_REPORT``), that of the message-rate workload (``MSGRATE_REPORT``), the supply voltage of their drop analysis, and the output of ``scripts/current_density.tcl``, which the target runs on ``final.odb`` and both workloads into ``logs/current_density.log``. The step stops, and writes no file, when any of these is missing, lacks a figure, or gives another power than the reports. A layer over its current density bar is written like any other figure.

.. list-table:: Power figure file
   :header-rows: 1
   :widths: 40 60

   * - Figures
     - Content
   * - ``workload``, ``mode``, ``corner``
     - Bench run, mode and corner of the peak power
   * - ``from_ns``, ``to_ns``
     - Window of the run over which the activity is counted
   * - ``supply_v``
     - Supply voltage of the drop analysis
   * - ``power_mw``, ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``, ``macro_power_mw``
     - Peak power and its parts, the SRAMs' share last
   * - ``vdd_current_ma``, ``vss_current_ma``
     - Average current of each rail, the power divided by the supply voltage
   * - ``vdd_drop_mv``, ``vdd_drop_pct``, ``vss_drop_mv``, ``vss_drop_pct``
     - Worst static drop of each rail at that current
   * - ``msgrate_workload``, ``msgrate_from_ns``, ``msgrate_to_ns``, ``msgrate_power_mw``, ``msgrate_current_ma``, ``msgrate_vdd_drop_mv``, ``msgrate_vss_drop_mv``
     - The same figures of the message-rate workload
   * - ``margin``
     - The factor 1.25 of the grid's sizing
   * - ``margin_current_ma``
     - Current of each rail at the margin times the larger power of the two workloads
   * - ``margin_drop_mv``, ``margin_drop_pct``, ``margin_drop_limit_pct``, ``margin_drop_of``
     - Worst drop of both rails and workloads scaled to that current, its limit, and the rail and workload that give it
   * - ``current_density``, ``current_density_of``
     - Current of the worst supply element at that current, as a share of 70 % of its layer's DC limit, and where it is
   * - ``current_density_LAYER``
     - The same share for the worst element of each layer
   * - ``report``, ``msgrate_report``, ``current_density_log``
     - The files that the figures were read from

Read-back checks
~~~~~~~~~~~~~~~~

Every view is read back as the chip reads it before the target succeeds, and ``make handoff-fails`` shows each check failing on a damaged copy of its view, and the power step failing without a report and with current density output that lacks its table.

.. list-table:: Read-back checks
   :header-rows: 1
   :widths: 22 78

   * - View
     - Check
   * - ``current_fw.gds``
     - Read with KLayout's Python module. One top cell ``current_fw``, whose box is the die of ``final.odb``. Every cell that ``final.odb`` places is there, placed as often, and not empty. Every layer is one of the kit's, Activ to TopMetal1 hold shapes, TopVia2 and TopMetal2 none, and the top holds shapes of its own.
   * - ``current_fw.lef``
     - Read with ``read_lef`` into a database of its own. The size of the die, every port with its direction and the layout's shapes, each signal pin on its edge and layer, five straps of each rail over the full height centred under the trunks within 0.1 um, and Metal1 to TopMetal1 obstructed over the die with nothing on TopMetal2.
   * - ``current_fw.v``, ``current_fw_pg.v``
     - Read with ``read_verilog`` and ``link_design`` against the kit's LEF and slow Liberty and those of the SRAM, with no message. The instances, their cells, the ports and the signal nets of ``final.odb``. In ``current_fw_pg.v`` every power pin of every instance is on VDD and every ground pin on VSS, as read from the text, since the timer drops supply pins.
   * - ``current_fw_*.lib``
     - Read with ``read_liberty``. Every port is a pin, and of a few setup, hold and clock-to-output arcs the clock-to-output times fall from slow to typical to fast.
   * - ``current_fw_*.spef``
     - Read with ``read_spef`` on ``current_fw.v`` with the functional constraints. Every driven net is annotated.
   * - ``current_fw_*.sdc``
     - Read with ``read_sdc`` on ``current_fw.v`` with the parasitics of all three corners, and timed, with no warning or error. The clocks of the source constraints with their periods, propagated, and no other, and every pin named by the mode's case analysis at its value.
   * - ``current_fw_power.txt``
     - Parsed. Every figure of the table above is there once, the numbers are numbers, the margin is 1.25 and the rail current is the power divided by the supply voltage.

Nothing else is run on the views. The GDS is the flow's stream and is not checked again for DRC or LVS against ``current_fw_pg.v``. The timing models are not compared with flat timing of the block at the chip, and they hold no power or noise data. The abstract holds no antenna data for the pins, and it has not been tried in the chip's floorplan under its trunks.

Run figures
~~~~~~~~~~~

The figures of this document that depend on the layout are written by ``make integration-figures FLOW_DIR=build/NAME RUN=NAME`` from the checked abstract, netlist and power figure file, the sign-off report and the scan chains that the sign-off traced, into the file named by ``INTEGRATION_FIGURES``, which this document includes. The target stops when a figure is missing.
