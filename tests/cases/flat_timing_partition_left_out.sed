# the top's netlist with channel 2 left out
/^ *er_channel u_ch2 (/,/;[[:space:]]*$/d
