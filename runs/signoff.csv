name,figure,value
channel_histogram,cell_area_um2,3591.77
channel_histogram,core_area_um2,8823.82
channel_histogram,die_area_um2,9128.25
channel_histogram,synth_cells,27177
channel_histogram,wire_length_um,104869
