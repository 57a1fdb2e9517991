# Baoding-PCAL sign-off configuration, ECO CONTROL.swap_iq
include = "signoff/pcal.limits.toml"
design = "eco/swap_iq/design.json"
patience = 6

[files]
synth = "build/eco/swap_iq/pcal/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcal.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcal.sdc"]

# SRAM with the antenna gate areas that its LEF lacks
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted in the layout flow"

[power]
mode = "func"
workload = "test=workload"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.rd_gray", "u_command_fifo.rd_count[4]", "u_command_fifo.wr_gray", "u_command_fifo.wr_count[4]",
        "u_result_fifo.rd_gray", "u_result_fifo.rd_count[4]", "u_result_fifo.wr_gray", "u_result_fifo.wr_count[4]",
        "u_elastic_buffer.restart_request", "u_elastic_buffer.writing"]
reason = "Gray-coded FIFO pointers, whose top bit synthesis shares with the binary count, and the buffer's restart handshake, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.wr_request", "u_command_fifo.wr_acknowledge", "u_command_fifo.rd_request", "u_command_fifo.rd_acknowledge",
        "u_result_fifo.wr_request", "u_result_fifo.wr_acknowledge", "u_result_fifo.rd_request", "u_result_fifo.rd_acknowledge"]
reason = "the FIFOs' reset handshake, a request and an acknowledge from each side, each through two flip-flops"

# Taken as "other" because the structural rule allows one first stage, and this has two
[[crossing]]
scheme = "other"
from = ["u_elastic_buffer.wr_gray", "u_elastic_buffer.wr_count[3]"]
reason = "the elastic buffer's Gray write pointer goes to a rising-edge and a falling-edge first stage, and CONTROL.sync_edge, a setting held while samples flow, selects one of them into the second stage; each first stage feeds only the select mux (and, in shift, its chain)"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.entries", "u_result_fifo.entries", "u_elastic_buffer.entries"]
reason = "FIFO and buffer words, read only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "core_rst_n", "fmt_rst_n"]
modes = ["func"]
reason = "the reset pins, asserted asynchronously and released through the reset synchronizers; each resets its own domain only, and the crossings recover through their handshakes"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits where a scan chain crosses from one clock tree to another"
