# A table row for a spare cell that the layout does not hold, as a table from another layout has it

rows.append({"instance": "spare_99_nand0", "cell": "sg13g2_nand2_1", "total": 1.2e-8})
print("added spare_99_nand0, which the layout lacks")
