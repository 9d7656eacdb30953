# Lane GDS with its via cells renamed, run as: klayout -zz -r gds_names.py -rd source=IN -rd target=OUT
# The top's grid makes vias of the same names as the lane's with other pads, and the GDS merge
# joins cells of one name, which put the lane's larger M4 pads into the top's vias and shorted
# a supply to a signal (run rse_top-18). The prefix keeps the two sets apart.
import pya

layout = pya.Layout()
layout.read(source)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "rse_lane_" + cell.name
        renamed += 1

layout.write(target)
print(f"lane gds: {renamed} via cells renamed")
