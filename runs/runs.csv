run,record,stage reached,WNS ps,TNS ps,hold ps,overflow edges,DRC markers,cell area um2,cells,registers,note
1,synthesis_equivalence.rst,synthesis,-369,-3440785,,,,33749.6,165682,39837,"estimate of the layout; TNS by ideal timing; equivalence exit 0"
2,synthesis_size.rst,synthesis,-114,,,,,33819.0,163950,39915,"estimate of the layout; over the 90,000-cell bar for placement"
