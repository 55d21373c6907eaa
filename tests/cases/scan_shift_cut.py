#!/usr/bin/env python3
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from netlist_sim import Chains, Netlist, write_netlist_from_db

CUT_CHAIN = 3
CUT_FLOP = 100

# a copy of the stitched netlist with one link of chain 3 tied low, which scan_shift must reject
design = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/erc_slice/3_place.odb"))
work = os.path.join(ROOT, "build/scan_shift/cut")
os.makedirs(work, exist_ok=True)
if design.endswith(".odb"):
    source = os.path.join(work, "stitched.v")
    write_netlist_from_db(design, source, os.path.join(work, "write_verilog.log"))
else:
    source = design

netlist = Netlist(source)
chains = Chains(netlist)
flops, _ = chains.trace(CUT_CHAIN)
name = chains.name(flops[CUT_FLOP])
text = open(source).read()
start = re.search(r"\\?" + re.escape(name) + r"\s", text).start()
link = re.compile(r"\.SI\([^)]*\)").search(text, start)
broken = os.path.join(work, "cut.v")
with open(broken, "w") as out:
    out.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
print("scan_shift_cut: %s of flop %d of chain %d (%s) tied low" % (link.group(0), CUT_FLOP + 1, CUT_CHAIN, name))

result = subprocess.run([os.path.join(ROOT, "scripts/scan_shift"), broken, "--work", os.path.join(work, "run")],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout, end="")
verdicts = dict(re.findall(r"^chain (\d+) .* (PASS|FAIL)", result.stdout, re.M))
expected = {str(chain): "FAIL" if chain == CUT_CHAIN else "PASS" for chain in range(9)}
if result.returncode != 0 and verdicts == expected:
    print("scan_shift_cut: PASS, scan_shift failed chain %d alone" % CUT_CHAIN)
    sys.exit(0)
print("scan_shift_cut: FAIL, scan_shift exit status %d, verdicts %s" % (result.returncode, verdicts))
sys.exit(1)
