include = "signoff/sorter.limits.toml"
design = "design.json"

# LAYOUT
# The final layout is the timing ECO's variant of the flow
[vars]
variant = "base_eco"

[files]
synth = "build/sorter/results/ihp-sg13g2/sorter/base/1_2_yosys.v"
odb = "build/sorter/results/ihp-sg13g2/sorter/$variant/6_final.odb"
gds = "build/sorter/results/ihp-sg13g2/sorter/$variant/6_final_sealed.gds"

# The timing ECO starts from the routed database and may only resize,
# buffer and reroute
[frozen]
start = "build/sorter/results/ihp-sg13g2/sorter/base/5_route.odb"
keep = ["logic", "pins", "outline"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
modes = ["func", "bist"]
input_ns = [0.0, 70.0]

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [8.0, 12.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

[[timing.offset]]
name = ["u_core/u_capture/first_half*"]
reason = "the first half of each camera pixel is captured on the falling edge of cam_clk, and the input pad passes a falling edge about 0.75 ns later than a rising one at the slow corner (0.94 against 0.20 ns), so these registers are clocked apart from the rising-edge port registers by the pad itself; their window against the pin is held by the both_edges input budget of cam_d"

[[timing.macro_pin]]
name = ["u_pad_valve_*/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty limit (2.1 to 9.7 pF over the corners) and inside their delay tables (15 pF for 16 mA, 30 pF for 30 mA)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core/u_rst_clk/*", "u_core/u_rst_cam/*"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through the reset_sync of the clk and cam_clk domains"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_core/u_tap/*"]
reason = "TAP reset straight to the TAP registers, as IEEE 1149.1 has it. It is released with TMS held high, so the state machine stays in Test-Logic-Reset whichever TCK edge the release meets"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core/u_spi/u_sync_*"]
reason = "asynchronous SPI pins, each through its own sync_bit into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fifo/wr_gray", "u_core/u_fifo/rd_gray", "u_core/u_fifo/wr_bin[4]", "u_core/u_fifo/rd_bin[4]"]
to = ["u_core/u_fifo/g_ptr_sync*"]
reason = "camera FIFO pointers in Gray code, one bit changing for each word, each bit through sync_bit. Synthesis merges the top Gray bit with the top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_fifo/mem"]
to = ["u_core/u_fifo/rd_word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the synchronized read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tap/bist_req", "u_core/u_mbist/bist_ack", "u_core/u_mbist/status_valid"]
to = ["u_core/u_mbist/u_sync_req/*", "u_core/u_tap/u_sync_ack/*", "u_core/u_tap/u_sync_valid/*"]
reason = "level handshake between the TAP and the BIST sequencer, each level through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_mbist/status"]
to = ["u_core/u_tap/status_shadow"]
reason = "the BIST status changes only while its valid flag is low, and the TAP loads it only while the synchronized flag is high"

# SCAN
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain passes from one clock domain or edge to another; they are transparent while the clock that launches into them is low and only carry shift data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "every flop becomes a scan flop after floorplanning and the chains are stitched after placement, from cam_d[7:0] to the scan output muxes of valve_data[7:0]"

# HAND-OFF VIEWS
# The committed abstract and timing models (make views-commit) against those
# of the last make views, which must have run on this layout
[[rebuilt]]
committed = "views/sorter_chip.lef"
built = "build/views/sorter_chip.lef"

[[rebuilt]]
committed = "views/sorter_chip_*.lib"
built = "build/views/sorter_chip_*.lib"
