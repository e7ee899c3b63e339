# Move the first history macro's clock gate to the macro's far corner, where the gate centring of
# release 2.0 first put it.
s/^\(    - u_hist\.u_hist_lb0\.u_macro_gate\.u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( \)[0-9]* [0-9]*\( ) \)/\1700000 300000\2/
