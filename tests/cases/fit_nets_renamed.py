# Gives every extracted net another name, as in a SPEF of another netlist.
renamed = {f"other_{name}": values for name, values in extracted.items()}
extracted.clear()
extracted.update(renamed)
