run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_mm2,cells,note
001_first_synthesis,556dabc,synthesis,-0.64,,,,,1.337,104117,synthesis estimate at the slow corner; first full-size netlist
002_first_placement,556dabc+timing edits (uncommitted),placement,-0.066,-0.127,-0.623,,,1.754,115147,slow corner 5% OCV ideal clocks; hold before clock tree
