include = ["signoff/bluffton.limits.toml", "signoff/activity_$activity.toml", "signoff/decks_$decks.toml"]
name = "bluffton-$activity"
design = "design.json"
# The coverage build of the bench compiles one large C++ file, which took over the 60-minute time-out with both
# variants compiling side by side, so every time-out is doubled.
patience = 2

# Power variants: -D activity=shift or -D activity=bist
# Deck variants: -D decks=extra runs the kit's extra DRC rules as well
[vars]
activity = "func"
decks = "release"

[files]
synth = "build/flow/results/ihp-sg13g2/bluffton/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bluffton/base/6_final.odb"
gds = "build/gds/bluffton_chip.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Corners, with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# The kit's behaviour, with a stuck bit that the bench can switch on for the failing BIST of test=bist
model = ["tb/sram_macro_model.sv"]

# Port budgets beyond the specification's
# In shift the tester changes inputs 45 ns into each 50 ns cycle, 7.5 ns after the group 3 pulse, they settle within
# 2.5 ns, and it strobes outputs at 49 ns, 1 ns before the next group 0 pulse. In capture inputs change and outputs
# are strobed 5 ns before a rising core_clk edge, and inputs settle within 2.5 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [7.5, 10.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [20.0, 22.5]
output_ns = [0.0, 5.0]

# BIST results are levels that the tester reads after BIST has finished.
[[timing.port]]
name = "test_bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# Output pads
[[timing.macro_pin]]
name = ["u_pad_east_clk/pad", "u_pad_east_frame/pad", "u_pad_east_data_*/pad", "u_pad_spi_miso/pad",
        "u_pad_test_bist_done/pad", "u_pad_test_bist_fail/pad"]
reason = "The board load of 10 pF lies above the pad's Liberty limit (2.1 pF at the slow corner, 6.5 pF at the fast one) but inside its tables, which reach 15 pF."

# Scan
[[inserted]]
hold = { test_mode = 0, test_scan_en = 0 }
stage = "layout"
reason = "The flow swaps flops for scan flops and stitches the chains after synthesis; with test_mode and test_scan_en low the chains are idle and the east pads show the functional data."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west_fifo.u_sync_write_gray.data_in", "u_core.u_west_fifo.read_gray"]
reason = "West FIFO Gray pointers, each through a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_west_fifo.storage"]
reason = "West FIFO words, held in west_clk registers and read through the read pointer's multiplexer once the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.request_toggle"]
reason = "SPI request toggle, synchronized on core_clk in csr"

[[crossing]]
scheme = "qualified"
from = ["u_core.request_write", "u_core.request_address", "u_core.request_data"]
reason = "SPI command and write data, held from the toggle to the next transfer and taken by the core on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.read_data"]
reason = "The core writes the read data within 6 core cycles (51 ns) of the request and holds it; the SPI side loads it at the ninth rising spi_sclk edge, 100 ns after the address is complete, so it has been stable for 49 ns"

[[crossing]]
scheme = "synchroniser"
from = ["east_busy", "test_bist_en", "test_spare"]
reason = "Asynchronous pads, each through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*", "u_core.request_*", "spi_miso_core"]
modes = ["func", "bist"]
reason = "The SPI registers take the chip reset unsynchronized. spi_sclk runs only during transfers, a transfer that the chip reset cuts is lost (interface description, Where requests meet), and spi_cs_n resets the shift logic again at least one SPI period before the next transfer"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_clock_reset.spi_cut"]
modes = ["func", "bist"]
reason = "The SPI cut flag takes rst_n as data and spi_cs_n as its clear. It can only rise while rst_n is low and spi_cs_n is low, when the transfer is lost anyway, and the clear releases at a fall of spi_cs_n, which changes nothing while rst_n is high and the flag is low"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.spi_cut"]
to = ["u_core.u_spi_slave.*", "spi_miso_core"]
modes = ["func", "bist"]
reason = "The cut flag reaches the SPI shift logic's reset. It rises only while rst_n is low and falls only while spi_cs_n is high, and both hold the shift logic in reset by themselves"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "Chip reset, asserted at once and released through reset synchronizers on core_clk and west_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.link_reset_q"]
reason = "Link reset into the west domain through the west reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the reset synchronizers are bypassed and rst_n resets every flop directly, as a test input of the tester"
