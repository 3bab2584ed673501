include = ["signoff/apurimac_l2.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/apurimac_l2/base/1_2_yosys.v"
odb = "build/flow/results/asap7/apurimac_l2/base/6_final.odb"
gds = "build/flow/results/asap7/apurimac_l2/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# Clock-domain crossings and asynchronous inputs (doc/interface.rst, APB and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin feeds only the first stage of its own two-flop synchronizer (l2_reset_sync), whose flops have no reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the first stage of each reset synchronizer is a scan flop, whose scan multiplexer sits between the pin and the flop; the structure is judged in func mode, and the scan shift simulation runs with both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge", "u_control.refuse"]
reason = "four-phase APB handshake: the request crosses from pclk to clk, the acknowledge and the refusal from clk to pclk, each through a two-flop synchronizer (l2_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_address*", "u_control.request_write", "u_control.request_wdata*", "u_control.read_data*", "u_control.read_error"]
reason = "held by the handshake: the APB side loads the address, write flag and write data before it raises the request and keeps them until the acknowledge or refusal has fallen, and the clk side loads the read data and error only when it raises the acknowledge; each is taken only under a synchronized request or acknowledge"
