# Cashew-RX sign-off configuration
include = "signoff/cashew_rx.limits.toml"
design = "design.json"
patience = 4

# Build folder, overridable with -D build=FOLDER
[vars]
build = "build/cashew_rx"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Pad cells' Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board drivers and loads at every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Modes, mission or test clocks first, then the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/mission.sdc", "constraints/test_off.sdc", "constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mission.sdc", "constraints/test_off.sdc", "constraints/bist.sdc"]

# The JTAG mode leaves the macros' BIST enable free, since BIST_START switches it during a run
[[mode]]
name = "jtag"
sdc = ["constraints/mission.sdc", "constraints/test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/test.sdc", "constraints/capture.sdc"]

# The all-macro BIST run draws more than the eight-channel workload (116.94 against 115.06 mW, build of
# commit cbae564, runs/signoff_first.rst), so power and IR drop are judged on it
[power]
workload = "test=bist"
mode = "bist"

# Output pads drive the 10 pF board load, above their Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_host_data_*/pad", "u_pad_host_tag_*/pad", "u_pad_host_valid/pad", "u_pad_host_clk/pad", "u_pad_jtag_tdo/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "a 10 pF board load lies above the pad's Liberty capacitance limit, within its delay tables"

# Scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["host_data"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains from smp_data[7:0] to host_data[7:0], whose test-mode mux input it rewires from the tie to the chain tail"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that the scan stitching places where a chain passes from one clock tree to another"

# Scan test: the reset synchronizers are bypassed and the tester holds rst_n still around every shift and capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses every reset synchronizer, so rst_n drives the asynchronous resets directly and changes only while the test clock is stopped"

# Resets, asserted at once and released through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "jtag_trst_n", "u_core.u_clocks.hold_sample"]
modes = ["func", "bist", "jtag"]
reason = "pad resets, and the core-domain hold of the sample side, enter only the rx_sync_reset chains of each domain; rst_n also enters the TCK-domain chain that clears the TAP copies of the core flags"

# SPI, oversampled in the core domain
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi.u_pad_sync.meta"]
reason = "the SPI pins carry no clock and pass a two-flop rx_sync each"

# Sample FIFO between smp_clk and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.wr_gray", "u_core.u_capture.u_fifo.wr_bin[3]", "u_core.u_capture.u_fifo.rd_gray", "u_core.u_capture.u_fifo.rd_bin[3]", "u_core.u_capture.u_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers (synthesis shares the top bit with the binary count) and the overflow toggle, one rx_sync bit each"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.entry"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the read pointer passes them"

# TAP and BIST controller
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start_req"]
reason = "the BIST request is a single TCK-domain register bit, held until the synchronized acknowledge returns, and passes one rx_sync bit in rx_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clocks.core_ready"]
reason = "core readiness is a single core-domain register bit and passes one rx_sync bit in rx_tap, which rst_core_tck_n clears as soon as rst_n falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_start_ack"]
reason = "the acknowledge is a single core-domain register bit that follows the synchronized request, and passes one rx_sync bit in rx_tap, which rst_core_tck_n clears as soon as rst_n falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_code"]
reason = "the run state is a two-bit register code (00 idle, 01 busy, 11 done) in which every change flips one bit, so its two rx_sync bits in rx_tap show the old or the new state and never a mix; rst_core_tck_n clears them as soon as rst_n falls, as rst_core_n clears the code"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.bist_pass", "u_core.u_mbist.bist_fail_addr"]
to = ["u_core.u_tap.dr"]
reason = "BIST results are held from the end of a run until the next start or a core reset, and Capture-DR loads them only while the synchronized run code reads done. rst_n clears that copy of done at the moment it clears the results, and the synchronized done falls two TCK edges after a start clears the results, while the next Capture-DR of BIST_STATUS comes at least eleven TCK edges after the request"

# Hand-off views and test pin map tables, written by make handoff and copied into the repository by make
# handoff-commit
[[rebuilt]]
committed = "handoff/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "doc/test_pins_*.inc"
built = "$build/handoff/test_pins_*.inc"
