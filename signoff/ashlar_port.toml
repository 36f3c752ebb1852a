# Port partition sign-off
include = "signoff/ashlar_port.limits.toml"
design = "designs/ashlar_port.json"

[files]
synth = "build/ashlar_port/synth.v"
odb = "build/ashlar_port/final.odb"
gds = "build/ashlar_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ashlar_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ashlar_port_shift.sdc"]

# Port budgets
# The partition's own choice: host ports as at the top, and core-side ports at half of the
# mclk period, since both sides of that boundary are registered.
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["mrst_n", "port_id*", "lkp_*", "core_ready", "lrsp_*", "inv_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings between pclk and mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_gray*", "u_ingress_fifo.rd_gray*", "u_egress_fifo.wr_gray*", "u_egress_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_request*", "u_ingress_fifo.wr_acknowledge*", "u_ingress_fifo.rd_request*", "u_ingress_fifo.rd_acknowledge*",
        "u_egress_fifo.wr_request*", "u_egress_fifo.wr_acknowledge*", "u_egress_fifo.rd_request*", "u_egress_fifo.rd_acknowledge*"]
reason = "level handshakes of the whole-FIFO reset, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_held*"]
reason = "core readiness is a level that stays low through an mclk reset and a table clear"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.memory*", "u_egress_fifo.memory*"]
reason = "FIFO words, read only once the synchronized Gray pointer shows them written"

# Host-link reset
[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
reason = "the raw host-link reset pin, synchronized on pclk before use"

# Scan and lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a chain passes from pclk flops to mclk flops"

[[allow]]
what = "unread_input"
names = ["host_req_data[0]", "host_req_data[1]", "host_req_data[2]", "host_req_data[3]", "host_req_data[4]",
         "host_req_data[5]", "host_req_data[6]", "host_req_data[7]", "host_req_data[8]", "host_req_data[9]",
         "host_req_data[10]", "host_req_data[11]", "host_req_data[12]", "host_req_data[13]", "host_req_data[14]",
         "host_req_data[15]", "host_req_data[16]", "host_req_data[17]", "host_req_data[18]", "host_req_data[19]",
         "host_req_data[20]", "host_req_data[21]", "host_req_data[22]", "host_req_data[23]", "host_req_data[24]",
         "host_req_data[25]"]
reason = "the low 26 address bits lie inside one 64 MB pool block and take no part in the translation"

[[allow]]
what = "constant_output"
names = ["host_rsp_data[27]", "host_rsp_data[28]"]
reason = "status bits 4 and 3 of a response are reserved and always zero"

[power]
workload = "test=workload"

[routing]
top_supply_layer = "M6"
