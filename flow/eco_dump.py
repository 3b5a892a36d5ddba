import json
import os
import sys

import openroad

# NETLIST AS JSON
# A database, or a netlist linked against the LEFs, is written as instances with their master,
# location and pin nets, and ports with their direction and net. Cells without signal pins (fill,
# taps) are left out.
tech = openroad.Tech()
design = openroad.Design(tech)
source = os.environ["DUMP_INPUT"]
if source.endswith(".odb"):
    design.readDb(source)
else:
    tech.readLef(os.environ["TECH_LEF"])
    for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
        tech.readLef(lef)
    for lib in (os.environ["CELL_LIBS"] + " " + os.environ["MACRO_LIBS"]).split():
        tech.readLiberty(lib)
    design.readVerilog(source)
    design.link(os.environ["TOP"])

block = design.getBlock()
instances = []
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            pins[iterm.getMTerm().getName()] = net.getName()
    if not pins:
        continue
    x, y = inst.getLocation()
    instances.append([inst.getName(), inst.getMaster().getName(), x, y, pins])

ports = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports.append([bterm.getName(), bterm.getIoType(), net.getName() if net else None])

with open(os.environ["DUMP_OUTPUT"], "w") as output:
    json.dump({"dbu": block.getDbUnitsPerMicron(), "instances": instances, "ports": ports}, output)
print(f"{len(instances)} instances and {len(ports)} ports from {source}", file=sys.stderr)
