#!/usr/bin/env python3
# Makes a broken copy of the synthesised netlist, in which the AHB slave's state register has lost its reset.
# Usage, from the project's root: tests/cases/reset_x_bad.py GOOD_NETLIST BAD_DIR
# GOOD_NETLIST must keep the slave as its own module, as 1_2_yosys.v does.
import os
import re
import subprocess
import sys

good_netlist, bad_dir = sys.argv[1], sys.argv[2]
os.makedirs(bad_dir, exist_ok=True)

# RTL WITHOUT THE STATE RESET
source = open("rtl/ahb_slave.sv").read()
reset_line = re.compile(r"(    if \(rst\) begin\n)      state <= IDLE;\n")
bad_source, count = reset_line.subn(r"\1", source)
if count != 1:
    sys.exit(f"expected one state reset in rtl/ahb_slave.sv, found {count}")
bad_rtl = os.path.join(bad_dir, "ahb_slave.sv")
open(bad_rtl, "w").write(bad_source)

# SLAVE ALONE THROUGH YOSYS
liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
slave_netlist = os.path.join(bad_dir, "ahb_slave_bad.v")
script = "; ".join([
    f"read_slang {bad_rtl} rtl/sync_2ff.sv --top ahb_slave",
    "synth -top ahb_slave -flatten",
    f"dfflibmap -liberty {liberty}",
    f"abc -liberty {liberty}",
    "opt_clean",
    f"write_verilog -noattr {slave_netlist}",
])
with open(os.path.join(bad_dir, "yosys.log"), "w") as log:
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)

# SPLICE INTO A COPY OF THE NETLIST
# The hierarchical netlist names the slave after its instance, so the new module takes that name.
netlist = open(good_netlist).read()
name = r"\ahb_slave$segfind.u_ahb_slave"
old_module = re.compile(r"^module " + re.escape(name) + r" \(.*?^endmodule\n", re.S | re.M)
if len(old_module.findall(netlist)) != 1:
    sys.exit(f"expected one module {name} in {good_netlist}")
slave = open(slave_netlist).read()
slave, count = re.subn(r"^module ahb_slave\b", "module " + name.replace("\\", "\\\\") + " ", slave, flags=re.M)
if count != 1:
    sys.exit(f"no module ahb_slave in {slave_netlist}")
bad_netlist = os.path.join(bad_dir, "segfind_bad.v")
open(bad_netlist, "w").write(old_module.sub(lambda match: slave, netlist))
print(bad_netlist)
