# the layout's own views: the kit's reference LEFs and the pad ring, which the default list lacks
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# power for the IR drop: the first block of the workload, in which both transform paths run
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# macros
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the kit's own cell Liberty, which the flow reads too, in place of the older copy that the
# layout platform carries (its slow corner is 0.36 ns faster on the worst path); pads beside it
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_busy/pad", "u_pad_tdo/pad", "u_pad_scan_out*/pad"]
reason = "the output pads' Liberty caps their load at about 2 pF, below the 10 pF board load that their tables reach"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_csn", "spi_mosi"]
reason = "SPI pins, oversampled by clk_core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing a write or a read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fe.block_gray"]
reason = "front end's block number in Gray code, one bit changing once a block"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.reset_request", "u_core.u_fifo.reset_ack", "u_core.u_fifo.overflow_flag", "u_core.u_fifo.overflow_ack"]
reason = "front-end reset and overflow report, each a request and acknowledge held as levels until seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.entries"]
to = ["u_core.u_fifo.rd_data"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_request", "u_core.u_mbist.done"]
reason = "memory test request from the TAP and its done flag back, each a level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.result"]
to = ["u_core.u_tap.dr_shift"]
reason = "fail bits change only at the edge that sets done, which reaches the TAP two TCK edges later, or when the core reset clears them, which clears the TAP's synchronized done as well"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted at once and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester times rst_n against clk_core while it holds tck and trst_n low, which keep the TAP in reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, released asynchronously while tms is high, so the TAP stays in Test-Logic-Reset"

# scan
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain passes between clock domains or gated root branches"
