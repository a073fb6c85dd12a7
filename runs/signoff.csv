name,figure,value
bme,cell_area_um2,11352.2
bme,core_area_um2,24042.5
bme,die_area_um2,24730.8
bme,synth_cells,66968
