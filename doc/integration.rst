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

Clocks, resets and test
-----------------------

``clk_fw``, ``clk_bus`` and ``tck`` are asynchronous to each other and may start in any order. Each reset needs at least four cycles of its own clock, ``trst_n`` one ``tck`` cycle with ``tms`` high while it rises. ``test_mode`` and ``scan_en`` must be tied low in functional operation. The scan chains and the memory BIST are reached from the chip's test controller through the block's own TAP.

Supply
------

VDD and VSS are joined by the chip's TopMetal2 trunks, which cross the block north to south at five points for each rail. The block's supply pins are TopMetal1 straps directly under those trunks, and it draws nothing on TopMetal2.

Hand-off views
--------------

The views of the block are made from its routed database by ``make handoff FLOW_DIR=build/NAME``. They are written to ``build/NAME/handoff``, or to the folder named by ``HANDOFF_DIR``. The target takes ``final.odb`` and ``final.gds`` of the flow folder as they stand and runs no flow stage, so ``make final gds`` comes first. The GDS is copied, and every other view is written by an OpenROAD script ``flow/handoff_*.tcl``. The netlists are written by ``write_verilog``, with ``-include_pwr_gnd`` for the one with supply pins, and the abstract by ``write_abstract_lef``.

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
     - Peak power of the block from its sign-off, which the supply grid is sized for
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

``current_fw_power.txt`` holds ``power_mw`` and the other power figures of the sign-off report ``build/signoff/NAME/report.json`` (``SIGNOFF_REPORT`` names another). The target fails when the report is missing or has no power figure. Sign-off of the same layout must therefore have run first.

The abstract, the timing models and the parasitics are read back as the chip reads them before the target succeeds. The abstract is read with ``read_lef`` into a database of its own and compared with the layout's ports, pin shapes, supply straps and obstructions. Each timing model is read with ``read_liberty``, must hold every port, and a few setup, hold and clock-to-output arcs are reported, with the clock-to-output times falling from slow to typical to fast. Each SPEF is read with ``read_spef`` on ``current_fw.v`` and must annotate every driven net, and the functional constraints are read with it. ``make handoff-fails`` shows each of these checks failing on a damaged copy, and the power step failing without a report.

Nothing else is run on the views. The GDS is the flow's stream and is not checked again for DRC or LVS against ``current_fw_pg.v``. The timing models are not compared with flat timing of the block at the chip, and they hold no power or noise data. The abstract has not been tried in the chip's floorplan under its trunks.
