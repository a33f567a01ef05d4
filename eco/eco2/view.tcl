# Area of the ECO's picture (um): the retry merge to the AXI read mux
set eco_view_area {285 50 380 114.4}
