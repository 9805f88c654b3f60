include = "signoff/mfe.limits.toml"
design = "design.json"

# The flow's results folder; another run's folder can be judged with -D build=FOLDER.
[vars]
build = "build/mfe"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/9_final.gds"

# RELEASE 1.2
# Own goals of this release against release 1.1 (run 11): the read-ID and cone-test mend costs at most 1% of area and
# power, and keeps 1.1's setup and hold margin goals.
[[goal]]
figure = "cell_area_um2"
max = 16456

[[goal]]
figure = "power_mw"
max = 101.31

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# MODES
[[mode]]
name = "func"
sdc = ["sdc/mfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mfe.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
reason = "both resets are asynchronous pins and enter two-flop synchronisers on their own clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_reg", "u_cfg.acknowledge_toggle_reg"]
reason = "the APB request and acknowledge toggles, each into a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_main.sync_second_q_reg", "u_reset_sync_apb.sync_second_q_reg", "u_apb.u_main_reset_sync.sync_second_q_reg"]
reason = "each synchronised reset is carried into the other domain through a synchroniser of its own, to clear that side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address[*]_reg", "u_apb.request_wdata[*]_reg", "u_apb.request_write_reg"]
gated_by = ["u_cfg.u_request_sync.sync_second_q_reg"]
reason = "request held by the APB side from before its toggle until the acknowledge returns; the clk side samples it only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_data[*]_reg", "u_cfg.response_error_reg"]
gated_by = ["u_apb.u_acknowledge_sync.sync_second_q_reg"]
reason = "response held by the clk side from before its acknowledge toggle until the next request; the APB side samples it only after the synchronised acknowledge"

# PORTS THAT CARRY CONSTANTS OR ARE NOT READ
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arburst"]
reason = "every read is one beat (arlen 0) of an INCR burst, as the interface note specifies; the low address bits and arsize[2] come from registers that load constants, which synthesis keeps"

[[allow]]
what = "unread_input"
names = ["wi_data[0]", "wi_data[1]", "wi_data[2]", "wi_data[3]", "wi_data[4]", "apb_paddr[0]", "apb_paddr[1]", "apb_penable", "axi_rlast", "axi_rresp[0]"]
reason = "the interface note ignores these: descriptor address bits [4:0], APB byte address bits, rlast of single-beat reads, and the EXOKAY bit (taken as OKAY); every access has wait states, so pready is never high in the setup phase and penable need not be read"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional mode scan_en is held at 0, scan_in
# reaches only the flops' SI pins and scan_out carries the last flop of its chain; the SDC gives them the least
# budget of the west and east ports, so that each keeps a setup and a hold check.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after placement; the RTL ties scan_out low"

# COMMITTED VIEWS
# The abstract and the timing models are committed, so that sign-off shows that a rebuild gives the same.
[[rebuilt]]
built = "build/views/mfe.lef"
committed = "views/mfe.lef"

[[rebuilt]]
built = "build/views/mfe_ss.lib"
committed = "views/mfe_ss.lib"

[[rebuilt]]
built = "build/views/mfe_ff.lib"
committed = "views/mfe_ff.lib"
