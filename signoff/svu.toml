include = "signoff/svu.limits.toml"
design = "design.json"
patience = 4                        # 63,000 synthesized cells, 17 macros

[files]
synth = "build/flow/results/svu/synth.v"
def = "build/flow/results/svu/final.def"
gds = "build/flow/results/svu/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# MODES
# Sign-off holds scan_en and scan_mode at 0 in the functional mode. The flow
# reads the same file without scan_controls and leaves them free.
[[mode]]
name = "func"
sdc = ["constraints/svu_func.sdc"]
vars = { scan_controls = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/svu_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.u_*_fifo.write_gray*", "u_axi.u_*_fifo.g_return.read_gray*"]
reason = "Gray-coded pointers of the command and completion FIFOs between clk_core and clk_axi"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.core_up*", "u_axi.axi_up*"]
reason = "link state levels that tell each AXI crossing end whether the other end is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_req*", "u_regs.reset_level*", "u_regs.ack_level*"]
reason = "register port request, port reset and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_axi.u_*_fifo.storage*"]
reason = "FIFO entries, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write*", "u_regs.port_addr*", "u_regs.port_wdata*"]
reason = "register port fields, held by the requester from before reg_req rises until reg_ack rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-flop reset synchronizer in every clock that it clears"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_araddr[4]", "axi_araddr[5]"]
reason = "every burst is four beats of one 64-byte line, so the burst length and the low six address bits are fixed"

[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 26"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, so the synthesized netlist has unconnected scan ports"

# POWER
# The parent's grid feeds each rail through a 16 um landing on our M9 straps
# every 40 um in x and y, with the VSS landings half a pitch off the VDD
# landings in both. Until the parent fixes the phase, both grids are centred
# on the die. Landings that would leave the die or enter the notch are left
# out. The points lie every 4 um along each strap under a landing and are
# written from final.def by flow/feed_points.py.
[power]
mode = "func"
sources.VDD = [
  ["M9", 28.280, 20.300],
  ["M9", 28.280, 24.300],
  ["M9", 28.280, 28.300],
  ["M9", 28.280, 32.300],
  ["M9", 28.280, 36.300],
  ["M9", 28.280, 60.300],
  ["M9", 28.280, 64.300],
  ["M9", 28.280, 68.300],
  ["M9", 28.280, 72.300],
  ["M9", 28.280, 76.300],
  ["M9", 28.280, 100.300],
  ["M9", 28.280, 104.300],
  ["M9", 28.280, 108.300],
  ["M9", 28.280, 112.300],
  ["M9", 28.280, 116.300],
  ["M9", 28.280, 140.300],
  ["M9", 28.280, 144.300],
  ["M9", 28.280, 148.300],
  ["M9", 28.280, 152.300],
  ["M9", 71.480, 20.300],
  ["M9", 71.480, 24.300],
  ["M9", 71.480, 28.300],
  ["M9", 71.480, 32.300],
  ["M9", 71.480, 36.300],
  ["M9", 60.680, 20.300],
  ["M9", 60.680, 24.300],
  ["M9", 60.680, 28.300],
  ["M9", 60.680, 32.300],
  ["M9", 60.680, 36.300],
  ["M9", 71.480, 60.300],
  ["M9", 71.480, 64.300],
  ["M9", 71.480, 68.300],
  ["M9", 71.480, 72.300],
  ["M9", 71.480, 76.300],
  ["M9", 60.680, 60.300],
  ["M9", 60.680, 64.300],
  ["M9", 60.680, 68.300],
  ["M9", 60.680, 72.300],
  ["M9", 60.680, 76.300],
  ["M9", 71.480, 100.300],
  ["M9", 71.480, 104.300],
  ["M9", 71.480, 108.300],
  ["M9", 71.480, 112.300],
  ["M9", 71.480, 116.300],
  ["M9", 60.680, 100.300],
  ["M9", 60.680, 104.300],
  ["M9", 60.680, 108.300],
  ["M9", 60.680, 112.300],
  ["M9", 60.680, 116.300],
  ["M9", 71.480, 140.300],
  ["M9", 71.480, 144.300],
  ["M9", 71.480, 148.300],
  ["M9", 71.480, 152.300],
  ["M9", 60.680, 140.300],
  ["M9", 60.680, 144.300],
  ["M9", 60.680, 148.300],
  ["M9", 60.680, 152.300],
  ["M9", 103.880, 20.300],
  ["M9", 103.880, 24.300],
  ["M9", 103.880, 28.300],
  ["M9", 103.880, 32.300],
  ["M9", 103.880, 36.300],
  ["M9", 103.880, 60.300],
  ["M9", 103.880, 64.300],
  ["M9", 103.880, 68.300],
  ["M9", 103.880, 72.300],
  ["M9", 103.880, 76.300],
  ["M9", 103.880, 100.300],
  ["M9", 103.880, 104.300],
  ["M9", 103.880, 108.300],
  ["M9", 103.880, 112.300],
  ["M9", 103.880, 116.300],
  ["M9", 103.880, 140.300],
  ["M9", 103.880, 144.300],
  ["M9", 103.880, 148.300],
  ["M9", 103.880, 152.300],
  ["M9", 147.080, 20.300],
  ["M9", 147.080, 24.300],
  ["M9", 147.080, 28.300],
  ["M9", 147.080, 32.300],
  ["M9", 147.080, 36.300],
  ["M9", 147.080, 60.300],
  ["M9", 147.080, 64.300],
  ["M9", 147.080, 68.300],
  ["M9", 147.080, 72.300],
  ["M9", 147.080, 76.300],
  ["M9", 147.080, 100.300],
  ["M9", 147.080, 104.300],
  ["M9", 147.080, 108.300],
  ["M9", 147.080, 112.300],
  ["M9", 147.080, 116.300],
  ["M9", 147.080, 140.300],
  ["M9", 147.080, 144.300],
  ["M9", 147.080, 148.300],
  ["M9", 147.080, 152.300],
  ["M9", 190.280, 20.300],
  ["M9", 190.280, 24.300],
  ["M9", 190.280, 28.300],
  ["M9", 190.280, 32.300],
  ["M9", 190.280, 36.300],
  ["M9", 179.480, 20.300],
  ["M9", 179.480, 24.300],
  ["M9", 179.480, 28.300],
  ["M9", 179.480, 32.300],
  ["M9", 179.480, 36.300],
  ["M9", 190.280, 60.300],
  ["M9", 190.280, 64.300],
  ["M9", 190.280, 68.300],
  ["M9", 190.280, 72.300],
  ["M9", 190.280, 76.300],
  ["M9", 179.480, 60.300],
  ["M9", 179.480, 64.300],
  ["M9", 179.480, 68.300],
  ["M9", 179.480, 72.300],
  ["M9", 179.480, 76.300],
  ["M9", 190.280, 100.300],
  ["M9", 190.280, 104.300],
  ["M9", 190.280, 108.300],
  ["M9", 190.280, 112.300],
  ["M9", 190.280, 116.300],
  ["M9", 179.480, 100.300],
  ["M9", 179.480, 104.300],
  ["M9", 179.480, 108.300],
  ["M9", 179.480, 112.300],
  ["M9", 179.480, 116.300],
  ["M9", 190.280, 140.300],
  ["M9", 190.280, 144.300],
  ["M9", 190.280, 148.300],
  ["M9", 190.280, 152.300],
  ["M9", 179.480, 140.300],
  ["M9", 179.480, 144.300],
  ["M9", 179.480, 148.300],
  ["M9", 179.480, 152.300],
  ["M9", 233.480, 20.300],
  ["M9", 233.480, 24.300],
  ["M9", 233.480, 28.300],
  ["M9", 233.480, 32.300],
  ["M9", 233.480, 36.300],
  ["M9", 222.680, 20.300],
  ["M9", 222.680, 24.300],
  ["M9", 222.680, 28.300],
  ["M9", 222.680, 32.300],
  ["M9", 222.680, 36.300],
  ["M9", 233.480, 60.300],
  ["M9", 233.480, 64.300],
  ["M9", 233.480, 68.300],
  ["M9", 233.480, 72.300],
  ["M9", 233.480, 76.300],
  ["M9", 222.680, 60.300],
  ["M9", 222.680, 64.300],
  ["M9", 222.680, 68.300],
  ["M9", 222.680, 72.300],
  ["M9", 222.680, 76.300],
  ["M9", 222.680, 100.300],
  ["M9", 222.680, 104.300],
  ["M9", 222.680, 108.300],
  ["M9", 222.680, 112.300],
  ["M9", 222.680, 116.300],
  ["M9", 222.680, 140.300],
  ["M9", 222.680, 144.300],
  ["M9", 222.680, 148.300],
  ["M9", 222.680, 152.300],
  ["M9", 265.880, 20.300],
  ["M9", 265.880, 24.300],
  ["M9", 265.880, 28.300],
  ["M9", 265.880, 32.300],
  ["M9", 265.880, 36.300],
  ["M9", 265.880, 60.300],
  ["M9", 265.880, 64.300],
  ["M9", 265.880, 68.300],
  ["M9", 265.880, 72.300],
  ["M9", 265.880, 76.300],
]
sources.VSS = [
  ["M9", 46.280, 4.300],
  ["M9", 46.280, 8.300],
  ["M9", 46.280, 12.300],
  ["M9", 46.280, 16.300],
  ["M9", 46.280, 40.300],
  ["M9", 46.280, 44.300],
  ["M9", 46.280, 48.300],
  ["M9", 46.280, 52.300],
  ["M9", 46.280, 56.300],
  ["M9", 46.280, 80.300],
  ["M9", 46.280, 84.300],
  ["M9", 46.280, 88.300],
  ["M9", 46.280, 92.300],
  ["M9", 46.280, 96.300],
  ["M9", 46.280, 120.300],
  ["M9", 46.280, 124.300],
  ["M9", 46.280, 128.300],
  ["M9", 46.280, 132.300],
  ["M9", 46.280, 136.300],
  ["M9", 89.480, 4.300],
  ["M9", 89.480, 8.300],
  ["M9", 89.480, 12.300],
  ["M9", 89.480, 16.300],
  ["M9", 89.480, 40.300],
  ["M9", 89.480, 44.300],
  ["M9", 89.480, 48.300],
  ["M9", 89.480, 52.300],
  ["M9", 89.480, 56.300],
  ["M9", 89.480, 80.300],
  ["M9", 89.480, 84.300],
  ["M9", 89.480, 88.300],
  ["M9", 89.480, 92.300],
  ["M9", 89.480, 96.300],
  ["M9", 89.480, 120.300],
  ["M9", 89.480, 124.300],
  ["M9", 89.480, 128.300],
  ["M9", 89.480, 132.300],
  ["M9", 89.480, 136.300],
  ["M9", 132.680, 4.300],
  ["M9", 132.680, 8.300],
  ["M9", 132.680, 12.300],
  ["M9", 132.680, 16.300],
  ["M9", 121.880, 4.300],
  ["M9", 121.880, 8.300],
  ["M9", 121.880, 12.300],
  ["M9", 121.880, 16.300],
  ["M9", 132.680, 40.300],
  ["M9", 132.680, 44.300],
  ["M9", 132.680, 48.300],
  ["M9", 132.680, 52.300],
  ["M9", 132.680, 56.300],
  ["M9", 121.880, 40.300],
  ["M9", 121.880, 44.300],
  ["M9", 121.880, 48.300],
  ["M9", 121.880, 52.300],
  ["M9", 121.880, 56.300],
  ["M9", 132.680, 80.300],
  ["M9", 132.680, 84.300],
  ["M9", 132.680, 88.300],
  ["M9", 132.680, 92.300],
  ["M9", 132.680, 96.300],
  ["M9", 121.880, 80.300],
  ["M9", 121.880, 84.300],
  ["M9", 121.880, 88.300],
  ["M9", 121.880, 92.300],
  ["M9", 121.880, 96.300],
  ["M9", 132.680, 120.300],
  ["M9", 132.680, 124.300],
  ["M9", 132.680, 128.300],
  ["M9", 132.680, 132.300],
  ["M9", 132.680, 136.300],
  ["M9", 121.880, 120.300],
  ["M9", 121.880, 124.300],
  ["M9", 121.880, 128.300],
  ["M9", 121.880, 132.300],
  ["M9", 121.880, 136.300],
  ["M9", 165.080, 4.300],
  ["M9", 165.080, 8.300],
  ["M9", 165.080, 12.300],
  ["M9", 165.080, 16.300],
  ["M9", 165.080, 40.300],
  ["M9", 165.080, 44.300],
  ["M9", 165.080, 48.300],
  ["M9", 165.080, 52.300],
  ["M9", 165.080, 56.300],
  ["M9", 165.080, 80.300],
  ["M9", 165.080, 84.300],
  ["M9", 165.080, 88.300],
  ["M9", 165.080, 92.300],
  ["M9", 165.080, 96.300],
  ["M9", 165.080, 120.300],
  ["M9", 165.080, 124.300],
  ["M9", 165.080, 128.300],
  ["M9", 165.080, 132.300],
  ["M9", 165.080, 136.300],
  ["M9", 208.280, 4.300],
  ["M9", 208.280, 8.300],
  ["M9", 208.280, 12.300],
  ["M9", 208.280, 16.300],
  ["M9", 208.280, 40.300],
  ["M9", 208.280, 44.300],
  ["M9", 208.280, 48.300],
  ["M9", 208.280, 52.300],
  ["M9", 208.280, 56.300],
  ["M9", 208.280, 80.300],
  ["M9", 208.280, 84.300],
  ["M9", 208.280, 88.300],
  ["M9", 208.280, 92.300],
  ["M9", 208.280, 96.300],
  ["M9", 208.280, 120.300],
  ["M9", 208.280, 124.300],
  ["M9", 208.280, 128.300],
  ["M9", 208.280, 132.300],
  ["M9", 208.280, 136.300],
  ["M9", 251.480, 4.300],
  ["M9", 251.480, 8.300],
  ["M9", 251.480, 12.300],
  ["M9", 251.480, 16.300],
  ["M9", 240.680, 4.300],
  ["M9", 240.680, 8.300],
  ["M9", 240.680, 12.300],
  ["M9", 240.680, 16.300],
  ["M9", 251.480, 40.300],
  ["M9", 251.480, 44.300],
  ["M9", 251.480, 48.300],
  ["M9", 251.480, 52.300],
  ["M9", 251.480, 56.300],
  ["M9", 240.680, 40.300],
  ["M9", 240.680, 44.300],
  ["M9", 240.680, 48.300],
  ["M9", 240.680, 52.300],
  ["M9", 240.680, 56.300],
  ["M9", 283.880, 4.300],
  ["M9", 283.880, 8.300],
  ["M9", 283.880, 12.300],
  ["M9", 283.880, 16.300],
  ["M9", 283.880, 40.300],
  ["M9", 283.880, 44.300],
  ["M9", 283.880, 48.300],
  ["M9", 283.880, 52.300],
  ["M9", 283.880, 56.300],
]
