import re
import sys

import odb

source, register, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# RETIMING FLOP
pattern = re.compile(rf"u_clock_reset\.{register}(\$.*)?$")
flops = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
if len(flops) != 1:
    print(f"bypass {register}: {len(flops)} instances named u_clock_reset.{register}, expected 1")
    sys.exit(1)
flop = flops[0]
data = flop.findITerm("D").getNet() if flop.findITerm("D") else None
outputs = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
if data is None or len(outputs) != 1:
    print(f"bypass {register}: {flop.getName()} has no D net or not exactly one output net")
    sys.exit(1)

# LOADS ONTO THE D NET
# The flop's own pins stay, so that in the synthesized database its SI keeps its own QN.
moved = 0
for iterm in list(outputs[0].getITerms()):
    if iterm.isOutputSignal() or iterm.getInst().getId() == flop.getId():
        continue
    iterm.disconnect()
    iterm.connect(data)
    moved += 1
for bterm in list(outputs[0].getBTerms()):
    bterm.connect(data)
    moved += 1
if moved == 0:
    print(f"bypass {register}: {flop.getName()} drives no load")
    sys.exit(1)

odb.write_db(db, target)
print(f"bypass {register}: {moved} loads of {flop.getName()} moved from {outputs[0].getName()} to {data.getName()}")
