import json
import sys

# Every register behind a clock gate becomes a register with that gate's
# enable on the root clock, so the proofs run on one clock. The gate's latch
# samples the enable while the clock is low, which gives the same edges for
# registers that only use rising edges.

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))

for name, module in design['modules'].items():
    if module.get('attributes', {}).get('blackbox'):
        continue
    cells = module['cells']

    # GATES
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell['type'] != 'ICGx1_ASAP7_75t_R':
            continue
        connections = cell['connections']
        if connections['SE'] != ['0']:
            sys.exit(f'{cell_name}: test enable is not tied to 0')
        gates[connections['GCLK'][0]] = (connections['CLK'][0], connections['ENA'][0])
        del cells[cell_name]

    # GATED REGISTERS
    for cell_name, cell in cells.items():
        clock = cell['connections'].get('CLK')
        if clock is None or clock[0] not in gates:
            continue
        if cell['type'] != '$dff':
            sys.exit(f'{cell_name}: gated {cell["type"]} is not handled')
        root, enable = gates[clock[0]]
        cell['type'] = '$dffe'
        cell['parameters']['EN_POLARITY'] = '1'
        cell['port_directions']['EN'] = 'input'
        cell['connections']['CLK'] = [root]
        cell['connections']['EN'] = [enable]

    # ANY OTHER USE OF A GATED CLOCK
    for cell_name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input' and any(bit in gates for bit in bits):
                sys.exit(f'{cell_name}: a gated clock drives {port}')
    for port_name, port in module['ports'].items():
        if port['direction'] == 'output' and any(bit in gates for bit in port['bits']):
            sys.exit(f'{port_name}: a gated clock leaves the module')

json.dump(design, open(target, 'w'))
