name,figure,value
eq_feedline,cell_area_um2,467600
eq_feedline,core_area_um2,1.15569e+06
eq_feedline,die_area_um2,1.16993e+06
