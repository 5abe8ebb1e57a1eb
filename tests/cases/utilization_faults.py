# Bad input for scripts/utilization.py: 20,000 extra BUFx24 cells push the L far past its target.
import odb


def apply(block):
    master = block.getDataBase().findMaster("BUFx24_ASAP7_75t_L")
    for index in range(20000):
        odb.dbInst_create(block, master, f"extra_buffer_{index}")
