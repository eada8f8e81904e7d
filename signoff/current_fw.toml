include = "signoff/current_fw.limits.toml"
design = "design.json"
patience = 4

# The flow folder is build/flow unless a run names another (-D flow=build/NAME).
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/current_fw_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/current_fw_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/current_fw_shift.sdc"]

# scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another; they are transparent while the clock is low and hold the shifted bit across the skew between the trees."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.acknowledge", "u_mbist.busy", "u_mbist.done", "u_tap.bist_request"]
reason = "Handshake between the TAP (tck) and the memory BIST controller (clk_fw), each level through a two-stage fw_sync."

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr"]
gated_by = ["u_tap.u_done_sync.q"]
reason = "The failure flags change only as done rises at the end of a run, when done has been low for the whole run, far longer than the two tck edges that its synchronized copy takes to fall, and no reset changes them. The TAP captures them only while that copy is high."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_fw_n", "rst_bus_n"]
reason = "Each reset is asserted asynchronously and released through the two-stage fw_rst_sync of its own clock."

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["trst_n"]
reason = "trst_n resets the TAP and its status synchronizers directly, as IEEE 1149.1 asks. It is released while tms is held high, so the controller stays in Test-Logic-Reset on the first tck edges, and the synchronizers then hold status bits that are sampled again on the next capture."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_fw_n", "rst_bus_n", "trst_n"]
reason = "In scan test the reset synchronizers are bypassed and every register is reset straight from its port. The tester changes a reset only while tck is stopped, so no register sees the release near its clock edge."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "Scan flip-flops and chains are inserted after the floorplan. The RTL declares the scan ports and ties scan_out low, and the layout drives it from the chains."

# DRC
# The extra rules are left out, as a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# The die, core, ports and pins are release 1.1's, which 'make supply-pins' also checks for the
# supply pin straps.
[frozen]
start = "signoff/frozen/release_1_1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

# faults
# Each undoes part of release 1.1's precedence for a segment blocked while inside the block.
[[fault]]
patch = "tests/faults/ahead_not_found.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/syn_live_not_found.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/blocked_ahead_of_checksum.patch"
fails = "bench"

# Each undoes part of release 1.3's rule for session ID 0x0000.
[[fault]]
patch = "tests/faults/session_zero_low_byte.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/session_zero_request_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/session_zero_untracked.patch"
fails = "bench"

# Each restores one of the four faults that release 1.4 mends.
[[fault]]
patch = "tests/faults/bist_fence_waits_for_frame.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skip_wraps_at_32_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/young_entries_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fail_flags_cleared_by_reset.patch"
command = "make unit-mbist THREADS=2"
says = "while the tap's copy of done was high"

# The Length of a header held in the connection context loses a bit of its third byte.
[[fault]]
patch = "tests/faults/length_from_held_bytes.patch"
fails = "bench"
