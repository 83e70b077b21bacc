name,figure,value
fps-func,cell_area_um2,13093.3
fps-func,core_area_um2,26685.3
fps-func,die_area_um2,28144.5
