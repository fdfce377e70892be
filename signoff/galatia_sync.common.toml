# Galatia-SYNC sign-off settings shared by every release
# The release configurations include this file beside the locked limits.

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

# SRAM macro, kit views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SRAM pins held to the design's slew limit
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "The SRAM view limits address and mask slew to 0.04 ns, the edge of its tables, which no kit driver meets at the slow corner. The pins are held to the constraints' 0.75 ns limit instead, and every SRAM timing figure is an estimate."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after synthesis, so the synthesized netlist leaves scan_in unread and scan_out low."

# Supplies
# The flow puts supply pins at both ends of every met5 strap on the west and east
# edges, and the grid is fed at those pins alone, so no other sources are given.

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset pin is released through the reset_sync of its own domain."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "In test mode each reset_sync passes its pin straight to its domain, so that scan controls the reset. The tester holds the pins steady through shift and capture."

# Synchronized signals
# scan_en can gate a first stage only if a chain takes the synchronizer in, as one
# segment in stage order.
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo*write_*", "u_sample_fifo*read_*"]
gated_by = ["scan_en"]
reason = "Sample FIFO pointers in Gray code, so that one bit changes per write or read, each bit through a two-flop sync_bit. The top Gray bit equals the top binary bit, and synthesis keeps either register, so the names take both."

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_flag*in_reset", "u_core_flag*in_reset"]
gated_by = ["scan_en"]
reason = "In-reset flags, held after release for two periods of the slowest reader and taken through a two-flop sync_bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_pilot_estimator*cpe_toggle", "u_slot_sync*declared_toggle"]
gated_by = ["scan_en"]
reason = "Toggles that announce a held loop update and a declaration, each through a two-flop sync_bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*_req", "u_smp_bridge*ack", "u_core_bridge*ack"]
gated_by = ["scan_en"]
reason = "Four-phase request and acknowledge of the register bridges, each through a two-flop sync_bit. Synthesis names the request flops after the far_req array or after the ports that they drive."

# Chain ends
# In func and capture the last flop of each chain is a functional register, and
# scan_out follows it in that register's clock. The tester reads scan_out only in
# shift, when the chains run on scan_clk, so these paths carry nothing across.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "scan_out is read only in shift mode, when every chain runs on scan_clk; in func and capture the tester ignores it, and the next shift unloads the captured values on scan_clk."

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo*memory"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written."

[[crossing]]
scheme = "qualified"
from = ["u_pilot_estimator*cpe_d", "u_pilot_estimator*cpe_seq"]
reason = "Loop update, held steady before cpe_toggle changes and captured on the synchronized change."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port*_we", "u_reg_port*_addr", "u_reg_port*_wdata"]
reason = "Bridge request fields, held from before the request rises until the acknowledge returns, and captured on the synchronized request. Their flops take the array's or the ports' names, as the requests' do."

[[crossing]]
scheme = "qualified"
from = ["u_smp_bridge*rdata", "u_core_bridge*rdata"]
reason = "Bridge read data, held from before the acknowledge rises until the request falls, and captured on the synchronized acknowledge."

# Capture request
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["capture"]
reason = "In capture scan_en falls while the OCCs hold their gates closed. Each OCC takes the fall through a two-flop sync_bit in its functional clock and passes the launch pulse no earlier than two functional periods later, so the scan-enable and clock-gate test pins see no clock edge while scan_en settles."

# Supply feed points
# The chip's grid meets the block at both ends of each met5 strap, on the west and
# east edges, and feeds it nowhere else. 'make power-sources' checks these lines
# against the floorplan.
[power]
# Written by flow/power_sources.tcl from 2_floorplan.odb
sources.VDD = [
  ["met5", 1.000, 38.080],
  ["met5", 1.000, 65.280],
  ["met5", 1.000, 92.480],
  ["met5", 1.000, 119.680],
  ["met5", 1.000, 146.880],
  ["met5", 1.000, 174.080],
  ["met5", 1.000, 201.280],
  ["met5", 1.000, 228.480],
  ["met5", 1.000, 255.680],
  ["met5", 1.000, 282.880],
  ["met5", 1.000, 310.080],
  ["met5", 1.000, 337.280],
  ["met5", 1.000, 364.480],
  ["met5", 1.000, 391.680],
  ["met5", 1.000, 418.880],
  ["met5", 1.000, 446.080],
  ["met5", 1.000, 473.280],
  ["met5", 1.000, 500.480],
  ["met5", 1.000, 527.680],
  ["met5", 1.000, 554.880],
  ["met5", 1.000, 582.080],
  ["met5", 1.000, 609.280],
  ["met5", 1.000, 636.480],
  ["met5", 1.000, 663.680],
  ["met5", 1.000, 690.880],
  ["met5", 1.000, 718.080],
  ["met5", 1.000, 745.280],
  ["met5", 1.000, 772.480],
  ["met5", 1.000, 799.680],
  ["met5", 1.000, 826.880],
  ["met5", 1.000, 854.080],
  ["met5", 1.000, 881.280],
  ["met5", 1.000, 908.480],
  ["met5", 1.000, 935.680],
  ["met5", 1.000, 962.880],
  ["met5", 1.000, 990.080],
  ["met5", 1.000, 1017.280],
  ["met5", 1.000, 1044.480],
  ["met5", 1.000, 1071.680],
  ["met5", 1.000, 1098.880],
  ["met5", 1.000, 1126.080],
  ["met5", 1.000, 1153.280],
  ["met5", 1.000, 1180.480],
  ["met5", 1.000, 1207.680],
  ["met5", 1.000, 1234.880],
  ["met5", 1.000, 1262.080],
  ["met5", 1.000, 1289.280],
  ["met5", 1.000, 1316.480],
  ["met5", 1.000, 1343.680],
  ["met5", 1.000, 1370.880],
  ["met5", 1.000, 1398.080],
  ["met5", 1.000, 1425.280],
  ["met5", 1.000, 1452.480],
  ["met5", 1.000, 1479.680],
  ["met5", 1.000, 1506.880],
  ["met5", 1.000, 1534.080],
  ["met5", 1.000, 1561.280],
  ["met5", 1.000, 1588.480],
  ["met5", 1.000, 1615.680],
  ["met5", 1.000, 1642.880],
  ["met5", 1.000, 1670.080],
  ["met5", 1.000, 1697.280],
  ["met5", 1.000, 1724.480],
  ["met5", 1.000, 1751.680],
  ["met5", 1.000, 1778.880],
  ["met5", 1.000, 1806.080],
  ["met5", 1.000, 1833.280],
  ["met5", 1.000, 1860.480],
  ["met5", 1.000, 1887.680],
  ["met5", 1.000, 1914.880],
  ["met5", 1.000, 1942.080],
  ["met5", 1.000, 1969.280],
  ["met5", 1.000, 1996.480],
  ["met5", 1.000, 2023.680],
  ["met5", 1.000, 2050.880],
  ["met5", 1.000, 2078.080],
  ["met5", 1.000, 2105.280],
  ["met5", 1.000, 2132.480],
  ["met5", 1.000, 2159.680],
  ["met5", 1.000, 2186.880],
  ["met5", 1.000, 2214.080],
  ["met5", 1.000, 2241.280],
  ["met5", 1.000, 2268.480],
  ["met5", 1.000, 2295.680],
  ["met5", 1.000, 2322.880],
  ["met5", 1.000, 2350.080],
  ["met5", 1.000, 2377.280],
  ["met5", 1.000, 2404.480],
  ["met5", 1.000, 2431.680],
  ["met5", 1.000, 2458.880],
  ["met5", 1.000, 2486.080],
  ["met5", 1.000, 2513.280],
  ["met5", 1824.740, 38.080],
  ["met5", 1824.740, 65.280],
  ["met5", 1824.740, 92.480],
  ["met5", 1824.740, 119.680],
  ["met5", 1824.740, 146.880],
  ["met5", 1824.740, 174.080],
  ["met5", 1824.740, 201.280],
  ["met5", 1824.740, 228.480],
  ["met5", 1824.740, 255.680],
  ["met5", 1824.740, 282.880],
  ["met5", 1824.740, 310.080],
  ["met5", 1824.740, 337.280],
  ["met5", 1824.740, 364.480],
  ["met5", 1824.740, 391.680],
  ["met5", 1824.740, 418.880],
  ["met5", 1824.740, 446.080],
  ["met5", 1824.740, 473.280],
  ["met5", 1824.740, 500.480],
  ["met5", 1824.740, 527.680],
  ["met5", 1824.740, 554.880],
  ["met5", 1824.740, 582.080],
  ["met5", 1824.740, 609.280],
  ["met5", 1824.740, 636.480],
  ["met5", 1824.740, 663.680],
  ["met5", 1824.740, 690.880],
  ["met5", 1824.740, 718.080],
  ["met5", 1824.740, 745.280],
  ["met5", 1824.740, 772.480],
  ["met5", 1824.740, 799.680],
  ["met5", 1824.740, 826.880],
  ["met5", 1824.740, 854.080],
  ["met5", 1824.740, 881.280],
  ["met5", 1824.740, 908.480],
  ["met5", 1824.740, 935.680],
  ["met5", 1824.740, 962.880],
  ["met5", 1824.740, 990.080],
  ["met5", 1824.740, 1017.280],
  ["met5", 1824.740, 1044.480],
  ["met5", 1824.740, 1071.680],
  ["met5", 1824.740, 1098.880],
  ["met5", 1824.740, 1126.080],
  ["met5", 1824.740, 1153.280],
  ["met5", 1824.740, 1180.480],
  ["met5", 1824.740, 1207.680],
  ["met5", 1824.740, 1234.880],
  ["met5", 1824.740, 1262.080],
  ["met5", 1824.740, 1289.280],
  ["met5", 1824.740, 1316.480],
  ["met5", 1824.740, 1343.680],
  ["met5", 1824.740, 1370.880],
  ["met5", 1824.740, 1398.080],
  ["met5", 1824.740, 1425.280],
  ["met5", 1824.740, 1452.480],
  ["met5", 1824.740, 1479.680],
  ["met5", 1824.740, 1506.880],
  ["met5", 1824.740, 1534.080],
  ["met5", 1824.740, 1561.280],
  ["met5", 1824.740, 1588.480],
  ["met5", 1824.740, 1615.680],
  ["met5", 1824.740, 1642.880],
  ["met5", 1824.740, 1670.080],
  ["met5", 1824.740, 1697.280],
  ["met5", 1824.740, 1724.480],
  ["met5", 1824.740, 1751.680],
  ["met5", 1824.740, 1778.880],
  ["met5", 1824.740, 1806.080],
  ["met5", 1824.740, 1833.280],
  ["met5", 1824.740, 1860.480],
  ["met5", 1824.740, 1887.680],
  ["met5", 1824.740, 1914.880],
  ["met5", 1824.740, 1942.080],
  ["met5", 1824.740, 1969.280],
  ["met5", 1824.740, 1996.480],
  ["met5", 1824.740, 2023.680],
  ["met5", 1824.740, 2050.880],
  ["met5", 1824.740, 2078.080],
  ["met5", 1824.740, 2105.280],
  ["met5", 1824.740, 2132.480],
  ["met5", 1824.740, 2159.680],
  ["met5", 1824.740, 2186.880],
  ["met5", 1824.740, 2214.080],
  ["met5", 1824.740, 2241.280],
  ["met5", 1824.740, 2268.480],
  ["met5", 1824.740, 2295.680],
  ["met5", 1824.740, 2322.880],
  ["met5", 1824.740, 2350.080],
  ["met5", 1824.740, 2377.280],
  ["met5", 1824.740, 2404.480],
  ["met5", 1824.740, 2431.680],
  ["met5", 1824.740, 2458.880],
  ["met5", 1824.740, 2486.080],
  ["met5", 1824.740, 2513.280],
]
sources.VSS = [
  ["met5", 1.000, 24.480],
  ["met5", 1.000, 51.680],
  ["met5", 1.000, 78.880],
  ["met5", 1.000, 106.080],
  ["met5", 1.000, 133.280],
  ["met5", 1.000, 160.480],
  ["met5", 1.000, 187.680],
  ["met5", 1.000, 214.880],
  ["met5", 1.000, 242.080],
  ["met5", 1.000, 269.280],
  ["met5", 1.000, 296.480],
  ["met5", 1.000, 323.680],
  ["met5", 1.000, 350.880],
  ["met5", 1.000, 378.080],
  ["met5", 1.000, 405.280],
  ["met5", 1.000, 432.480],
  ["met5", 1.000, 459.680],
  ["met5", 1.000, 486.880],
  ["met5", 1.000, 514.080],
  ["met5", 1.000, 541.280],
  ["met5", 1.000, 568.480],
  ["met5", 1.000, 595.680],
  ["met5", 1.000, 622.880],
  ["met5", 1.000, 650.080],
  ["met5", 1.000, 677.280],
  ["met5", 1.000, 704.480],
  ["met5", 1.000, 731.680],
  ["met5", 1.000, 758.880],
  ["met5", 1.000, 786.080],
  ["met5", 1.000, 813.280],
  ["met5", 1.000, 840.480],
  ["met5", 1.000, 867.680],
  ["met5", 1.000, 894.880],
  ["met5", 1.000, 922.080],
  ["met5", 1.000, 949.280],
  ["met5", 1.000, 976.480],
  ["met5", 1.000, 1003.680],
  ["met5", 1.000, 1030.880],
  ["met5", 1.000, 1058.080],
  ["met5", 1.000, 1085.280],
  ["met5", 1.000, 1112.480],
  ["met5", 1.000, 1139.680],
  ["met5", 1.000, 1166.880],
  ["met5", 1.000, 1194.080],
  ["met5", 1.000, 1221.280],
  ["met5", 1.000, 1248.480],
  ["met5", 1.000, 1275.680],
  ["met5", 1.000, 1302.880],
  ["met5", 1.000, 1330.080],
  ["met5", 1.000, 1357.280],
  ["met5", 1.000, 1384.480],
  ["met5", 1.000, 1411.680],
  ["met5", 1.000, 1438.880],
  ["met5", 1.000, 1466.080],
  ["met5", 1.000, 1493.280],
  ["met5", 1.000, 1520.480],
  ["met5", 1.000, 1547.680],
  ["met5", 1.000, 1574.880],
  ["met5", 1.000, 1602.080],
  ["met5", 1.000, 1629.280],
  ["met5", 1.000, 1656.480],
  ["met5", 1.000, 1683.680],
  ["met5", 1.000, 1710.880],
  ["met5", 1.000, 1738.080],
  ["met5", 1.000, 1765.280],
  ["met5", 1.000, 1792.480],
  ["met5", 1.000, 1819.680],
  ["met5", 1.000, 1846.880],
  ["met5", 1.000, 1874.080],
  ["met5", 1.000, 1901.280],
  ["met5", 1.000, 1928.480],
  ["met5", 1.000, 1955.680],
  ["met5", 1.000, 1982.880],
  ["met5", 1.000, 2010.080],
  ["met5", 1.000, 2037.280],
  ["met5", 1.000, 2064.480],
  ["met5", 1.000, 2091.680],
  ["met5", 1.000, 2118.880],
  ["met5", 1.000, 2146.080],
  ["met5", 1.000, 2173.280],
  ["met5", 1.000, 2200.480],
  ["met5", 1.000, 2227.680],
  ["met5", 1.000, 2254.880],
  ["met5", 1.000, 2282.080],
  ["met5", 1.000, 2309.280],
  ["met5", 1.000, 2336.480],
  ["met5", 1.000, 2363.680],
  ["met5", 1.000, 2390.880],
  ["met5", 1.000, 2418.080],
  ["met5", 1.000, 2445.280],
  ["met5", 1.000, 2472.480],
  ["met5", 1.000, 2499.680],
  ["met5", 1.000, 2526.880],
  ["met5", 1824.740, 24.480],
  ["met5", 1824.740, 51.680],
  ["met5", 1824.740, 78.880],
  ["met5", 1824.740, 106.080],
  ["met5", 1824.740, 133.280],
  ["met5", 1824.740, 160.480],
  ["met5", 1824.740, 187.680],
  ["met5", 1824.740, 214.880],
  ["met5", 1824.740, 242.080],
  ["met5", 1824.740, 269.280],
  ["met5", 1824.740, 296.480],
  ["met5", 1824.740, 323.680],
  ["met5", 1824.740, 350.880],
  ["met5", 1824.740, 378.080],
  ["met5", 1824.740, 405.280],
  ["met5", 1824.740, 432.480],
  ["met5", 1824.740, 459.680],
  ["met5", 1824.740, 486.880],
  ["met5", 1824.740, 514.080],
  ["met5", 1824.740, 541.280],
  ["met5", 1824.740, 568.480],
  ["met5", 1824.740, 595.680],
  ["met5", 1824.740, 622.880],
  ["met5", 1824.740, 650.080],
  ["met5", 1824.740, 677.280],
  ["met5", 1824.740, 704.480],
  ["met5", 1824.740, 731.680],
  ["met5", 1824.740, 758.880],
  ["met5", 1824.740, 786.080],
  ["met5", 1824.740, 813.280],
  ["met5", 1824.740, 840.480],
  ["met5", 1824.740, 867.680],
  ["met5", 1824.740, 894.880],
  ["met5", 1824.740, 922.080],
  ["met5", 1824.740, 949.280],
  ["met5", 1824.740, 976.480],
  ["met5", 1824.740, 1003.680],
  ["met5", 1824.740, 1030.880],
  ["met5", 1824.740, 1058.080],
  ["met5", 1824.740, 1085.280],
  ["met5", 1824.740, 1112.480],
  ["met5", 1824.740, 1139.680],
  ["met5", 1824.740, 1166.880],
  ["met5", 1824.740, 1194.080],
  ["met5", 1824.740, 1221.280],
  ["met5", 1824.740, 1248.480],
  ["met5", 1824.740, 1275.680],
  ["met5", 1824.740, 1302.880],
  ["met5", 1824.740, 1330.080],
  ["met5", 1824.740, 1357.280],
  ["met5", 1824.740, 1384.480],
  ["met5", 1824.740, 1411.680],
  ["met5", 1824.740, 1438.880],
  ["met5", 1824.740, 1466.080],
  ["met5", 1824.740, 1493.280],
  ["met5", 1824.740, 1520.480],
  ["met5", 1824.740, 1547.680],
  ["met5", 1824.740, 1574.880],
  ["met5", 1824.740, 1602.080],
  ["met5", 1824.740, 1629.280],
  ["met5", 1824.740, 1656.480],
  ["met5", 1824.740, 1683.680],
  ["met5", 1824.740, 1710.880],
  ["met5", 1824.740, 1738.080],
  ["met5", 1824.740, 1765.280],
  ["met5", 1824.740, 1792.480],
  ["met5", 1824.740, 1819.680],
  ["met5", 1824.740, 1846.880],
  ["met5", 1824.740, 1874.080],
  ["met5", 1824.740, 1901.280],
  ["met5", 1824.740, 1928.480],
  ["met5", 1824.740, 1955.680],
  ["met5", 1824.740, 1982.880],
  ["met5", 1824.740, 2010.080],
  ["met5", 1824.740, 2037.280],
  ["met5", 1824.740, 2064.480],
  ["met5", 1824.740, 2091.680],
  ["met5", 1824.740, 2118.880],
  ["met5", 1824.740, 2146.080],
  ["met5", 1824.740, 2173.280],
  ["met5", 1824.740, 2200.480],
  ["met5", 1824.740, 2227.680],
  ["met5", 1824.740, 2254.880],
  ["met5", 1824.740, 2282.080],
  ["met5", 1824.740, 2309.280],
  ["met5", 1824.740, 2336.480],
  ["met5", 1824.740, 2363.680],
  ["met5", 1824.740, 2390.880],
  ["met5", 1824.740, 2418.080],
  ["met5", 1824.740, 2445.280],
  ["met5", 1824.740, 2472.480],
  ["met5", 1824.740, 2499.680],
  ["met5", 1824.740, 2526.880],
]
