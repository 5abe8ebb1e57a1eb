# Bad input for scripts/slvt_share.py: every LVT and RVT logic cell swapped to its SLVT twin.
import re


def apply(block):
    database = block.getDataBase()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.isDoNotTouch() or re.match(r"(TAPCELL|FILLER|DECAP)", name):
            continue
        twin = database.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
        if twin is not None and twin.getName() != name:
            inst.swapMaster(twin)
