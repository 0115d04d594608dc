lanes,logic_cells,all_cells,cell_area_um2,setup_wns_ps
1,53321,57063,6961.7,341.0
2,85073,91553,10850.7,339.9
3,120154,128116,14911.9,346.8
