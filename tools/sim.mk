# Simulator

# Simulation of RTL or a gate netlist: words are rtl or gates, the top, a file list and plusargs
SIM = tools/sim.sh
