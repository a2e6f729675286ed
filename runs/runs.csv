run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,496fbcf,synthesis,,,,,,82084,16343,LANES = 3 (4: 91035 cells; 5: 94935 cells)
002a,496fbcf,placement (stopped in repair),-563,,,,,81304,,ABC delay target not applied; scan-enable paths timed
002,061b526,placement,1.05,0,,0,,71865,15789,ideal clocks; no hold repair; chains not stitched
