import math
import os
import sys


# The north edge comes down by the strip's share of the die height. The core
# keeps its northern margin and ends on a row boundary, so the die top is the
# highest row boundary plus that margin that stays within the ceded height.
def reduced_outline(block, strip_share):
    die = block.getDieArea()
    core = block.getCoreArea()
    row_height = next(iter(block.getRows())).getSite().getHeight()
    margin = die.yMax() - core.yMax()
    die_limit = die.yMax() - math.ceil(strip_share * die.dy())
    core_top = core.yMin() + (die_limit - margin - core.yMin()) // row_height * row_height
    return core_top + margin, core_top, die_limit


# BASE AND REDUCED DIE
# Printed for flow/bumps.py, so that the strip's bumps can be written from
# the base's floorplan before the strip exists, and for sign-off's outline
# goals.
if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    die_top, _, _ = reduced_outline(block, float(os.environ["FP_STRIP"]) / 100)
    print(f"base_width_um {die.dx() / dbu:.3f}")
    print(f"base_height_um {die.dy() / dbu:.3f}")
    print(f"strip_height_um {(die_top - die.yMin()) / dbu:.3f}")
