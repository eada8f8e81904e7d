s1: mapping trials for the flow context's start offset
========================================================

Run p6 left ``u_front.u_flow_ctx.start_remaining[28:31]`` 0.31 ns short of setup after routing, and its placement repair already ended at -0.334 ns there, so wires are not the cause. The path is the 32-bit subtraction ``arrival_total - segment_sequence``. Yosys builds it as a Kogge-Stone prefix adder, yet the mapped netlist has it as a ripple chain of about 60 ``nand3``/``nand2`` gates. Each trial below synthesized the frozen RTL at commit 70ef08b in a scratch folder (``make build/NAME/.../1_synth.odb`` with the setting on the command line, four threads), and OpenSTA timed the netlist at the slow corner with the func constraints, ideal clocks and no wires. Placement was not run for any of them.

.. list-table:: Netlist figures, slow corner, no wires
   :header-rows: 1

   * - Synthesis
     - Cell area (um2)
     - Cells
     - Worst register path (ns)
     - ``start_remaining[31]`` (ns)
   * - Flow as in p6 (ABC area script)
     - 1,865,269
     - 55,488
     - 6.55 (``arrival_total[30]``)
     - 6.36
   * - ABC speed script (``ABC_AREA = 0``)
     - 2,082,592
     - 71,114
     - 10.55 (``u_back.u_lookup.session_previous_age[4]``)
     - not read
   * - Yosys without its own ABC pass (``SYNTH_ARGS = -noabc``)
     - 2,304,585
     - 97,509
     - 7.51 (``u_front.u_header.tcp_save[9]``)
     - below the top 15
   * - Wrapped arithmetic operators
     - 1,809,465
     - not counted
     - not comparable (nets left unbuffered)
     - 6.50
   * - Yosys's own ABC pass keeping logic levels (``dc2 -l``)
     - 2,217,225
     - 92,982
     - 9.44 (``u_back.u_stats.g_kind[0].selected[31]``)
     - 7.20

The area script takes no delay target, so ``ABC_CLOCK_PERIOD_IN_PS`` of 4,000 and 5,000 ps gave the same netlist as 7,500. A copy of the script with ``map -D 4500`` and ``map -D 5500`` also gave the same netlist. The wrapped operators leave a hierarchical netlist (105 modules) that the flow's own stages do not read, and ORFS stops at its odb step without ``OPENROAD_HIERARCHICAL``.

The ripple comes from yosys's own ABC pass inside ``synth``, which maps to generic gates before the liberty mapping. Taken step by step on the cone of ``start_remaining[31]``, the AIG was 15 levels deep after ``strash`` and ``&fraig`` and 51 after ``dc2``, which rewrites without regard to levels (17 with ``dc2 -l``). The checksum fold in the header and the flow context's running total go the same way. The liberty mapping then starts from ripple chains, and the subtraction is the critical path in its own delay model (11.09 ns against 10.63 for ``arrival_total[31]``), to which area recovery relaxes the rest. The area script has no place for the ``-D`` target, so the clock period never reaches ABC.

On the flow context synthesized alone, the subtraction reached ``start_remaining[31]`` in 4.37 ns with the flow's mapping and in 2.14 ns with ``-noabc``. Splitting the subtraction in RTL into two 16-bit halves with the upper half formed for both borrows, as the stored sum already is, gave 4.42 ns, since ``dc2`` flattens the halves as well. That RTL change was not kept. In the whole design, replacing yosys's pass with one that keeps levels (a wrapper around ``synth`` with ``-noabc``, then ``abc`` with ``dc2 -l`` in its script) cost 19 % of cell area and left the statistics counters 2.4 ns short.

None of the settings is taken into the flow: each one that keeps the adder fast costs 12 to 24 % of cell area and makes other paths slower than p6's worst. The registers at the end of the subtraction are given a later clock instead (useful skew after the tree's repair, run r8).
