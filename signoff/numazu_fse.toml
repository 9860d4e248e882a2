include = ["signoff/numazu_fse.limits.toml", "signoff/bumps_${bumps}.toml", "signoff/faults.toml"]
design = "design.json"

# bump map: "nominal" has a bump 25 um from the lower-left corner in x and y, "shifted" moves it by half a pitch;
# build is the flow's work folder; variant is the flow variant of the final layout: eco for the timing ECO's (make
# eco), or base for the routed database before it
[vars]
bumps = "nominal"
build = "build/numazu_fse"
variant = "eco"

[files]
synth = "${build}/results/asap7/numazu_fse/base/1_2_yosys.v"
odb = "${build}/results/asap7/numazu_fse/${variant}/6_final.odb"
gds = "${build}/results/asap7/numazu_fse/${variant}/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# shift mode: the specification's scan budgets, and the functional port budgets kept on the shift clocks
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# func mode: the scan ports, held static by the tester, take the key and result ports' budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the core domain to the register domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by two flops in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asynchronous register reset, synchronized by two flops in the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_cmd_cdc.ack_level"]
reason = "request and acknowledge levels of the command handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.core_rst", "u_cmd_cdc.reg_rst"]
reason = "each domain's internal reset state, seen by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command", "u_regs.window"]
reason = "command word and staging window, held while the request is high and captured in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.response"]
reason = "response register, held from before the acknowledge level rises until the next capture, and loaded into the window on the synchronized acknowledge"

# hand-off views: the abstract and the timing models, committed, against the ones that make views builds
[[rebuilt]]
committed = "views/numazu_fse.lef"
built = "${build}/views/numazu_fse.lef"

[[rebuilt]]
committed = "views/numazu_fse_*.lib"
built = "${build}/views/numazu_fse_*.lib"

[power]
workload = "test=power_virus"
