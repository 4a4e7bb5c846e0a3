# A copy of the top's GDS whose lane has lost history SRAM 1, the one
# placed mirrored along the lane's south edge
#
# klayout -b -r tests/cases/handoff/drop_sram.py -rd gds=GDS -rd output=GDS

import pya

layout = pya.Layout()
layout.read(gds)
lane = layout.cell("ppu_lane")
dropped = [instance for instance in lane.each_inst()
           if instance.cell.name == "RM_IHPSG13_2P_256x32_c2_bm_bist" and instance.trans.is_mirror()]
if len(dropped) != 1:
    raise RuntimeError(f"expected one mirrored history SRAM in the lane, found {len(dropped)}")
dropped[0].delete()
layout.write(output)
print(f"wrote {output} without the lane's mirrored history SRAM")
