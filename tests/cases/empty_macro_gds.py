# Partition GDS with one SRAM macro emptied
# Run as: klayout -zz -r empty_macro_gds.py -rd source=GDS -rd target=GDS

import pya

layout = pya.Layout()
layout.read(source)
cell = layout.cell("RM_IHPSG13_1P_256x32_c2_bm_bist")
if cell is None:
    raise RuntimeError(f"{source} holds no RM_IHPSG13_1P_256x32_c2_bm_bist")

# Remove its children and shapes, as if its GDS had not been merged
cell.prune_subcells()
cell.clear_shapes()
layout.write(target)
print(f"empty_macro_gds: wrote {target}")
