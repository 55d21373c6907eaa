# signal and clock routing stay on M1 to M7; M8 and M9 carry only the supply mesh
set signal_layers {M2 M7}
set clock_layers {M4 M7}
