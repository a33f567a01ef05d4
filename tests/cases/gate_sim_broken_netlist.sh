#!/bin/bash
# Bad input for scripts/gate_sim: a copy of a netlist with the D pin of one
# flop tied low. The default flop is the AXI read-valid register, so every
# register read stalls and the testbench must fail.
# gate_sim_broken_netlist.sh NETLIST COPY [INSTANCE]
set -euo pipefail

netlist=$1
copy=$2
instance=${3:-'\u_axi_registers.s_axi_rvalid$_DFF_P_'}

python3 - "$netlist" "$copy" "$instance" <<'EOF'
import re, sys
netlist, copy, instance = sys.argv[1:]
text = open(netlist).read()
start = text.find(' ' + instance + ' ')
if start < 0:
    sys.exit(f'no instance {instance} in {netlist}')
end = text.index(';', start)
cell = text[start:end]
broken, count = re.subn(r'\.D\(\s*[^()]+?\s*\)', ".D(1'b0)", cell)
if count != 1:
    sys.exit(f'{instance} has {count} D pins')
open(copy, 'w').write(text[:start] + broken + text[end:])
print(f'{copy}: D of {instance} tied low')
EOF
