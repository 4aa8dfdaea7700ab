include = "signoff/edenton_trg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# In func mode scan_in still reaches each chain's first SI pin, which the kit
# times whatever scan_en holds; this entry holds that delay to a budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between root clock branches"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave serves every beat as a single transfer, so burst type, protection, lock and the SEQ/NONSEQ bit change nothing"

# Crossings
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_h_sync.stage", "u_smp_reset_sync.stage"]
reason = "asynchronous reset pin, released through a synchronizer in each domain that shares a handshake or FIFO with clk_smp"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
to = ["u_acq_reset_h_sync.stage", "u_acq_reset_smp_sync.stage", "u_acq_reset_sync.stage"]
reason = "asynchronous reset pin, released through a synchronizer in each domain that shares a handshake or FIFO with clk_acq"

[[crossing]]
scheme = "reset"
from = ["u_ahb.g_link[*].u_link.clear_request", "u_ch0.u_regs.u_target.clear_ack", "u_ch1.u_regs.u_target.clear_ack"]
reason = "the handshake clear after an hclk reset or a time-out, which enters clk_smp through a reset synchronizer and stops the acknowledge toggle from flipping"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.g_link[*].u_link.req_toggle", "u_ch*.u_regs.u_target.ack_toggle", "u_ch*.u_record_fifo.read_gray", "u_ch*.u_record_fifo.write_gray", "u_ch*.u_record_fifo.read_pointer[7]", "u_ch*.u_record_fifo.clearing", "u_ch*.u_record_fifo.flush_flag", "u_ch*.u_record_fifo.flushing", "u_ch*.u_record_fifo.request", "u_ch*.u_record_fifo.zero_seen"]
reason = "handshake toggles, Gray-coded FIFO pointers and the FIFO's flush handshake flags, each into a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_wdata", "u_ahb.req_address", "u_ahb.req_write"]
reason = "held by the hclk side from the request toggle until the answer, and captured in clk_smp after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ch*.u_regs.ans_error", "u_ch*.u_regs.ans_rdata"]
reason = "held by the clk_smp side from the answer toggle until the next request, and captured in hclk after the synchronized toggle"

# Workload power at TT, release 1.4's own target (specification, Power)
[[goal]]
figure = "power_mw"
max = 90.0
