"""Worst slew at the banks' inputs per pin group and corner, beside the
banks' Liberty limits, and the worst hold and the delay cells in front of
the inputs per channel, from the reports of report_bank_pins.tcl."""
import re
import sys
from collections import defaultdict

# Liberty max_transition of each macro input, by bus or pin name
def limits(path):
    table = {}
    current = None
    for line in open(path):
        header = re.match(r'\s*(?:bus|pin)\s*\(\s*"?([A-Za-z_]+)', line)
        if header:
            current = header.group(1)
            continue
        found = re.match(r'\s*max_transition\s*:\s*"?([\d.]+)', line)
        if found and current and current not in table:
            table[current] = float(found.group(1))
    return table

# Channel of a bank: slot banks face each other in pairs across one channel
def channel(pin):
    slot = re.match(r'gen_slot_ram\[(\d+)\]', pin)
    return f'slots {2 * (int(slot.group(1)) // 2)}-{2 * (int(slot.group(1)) // 2) + 1}' if slot else 'context'

rows = []
hold_rows = []
for argument in sys.argv[1:]:
    corner, report, *libs = argument.split(',')
    worst = defaultdict(lambda: (0.0, ''))
    masters = {}
    hold = defaultdict(lambda: (1e9, ''))
    delay_cells = defaultdict(set)
    for line in open(report).read().splitlines()[1:]:
        pin, master, slew, hold_slack, cells = line.split()
        group = re.sub(r'\[\d+\]$', '', pin.rsplit('/', 1)[1])
        masters[group] = master
        if float(slew) > worst[group][0]:
            worst[group] = (float(slew), pin)
        # Tied and clock pins have no hold check, every data, address and
        # enable pin must have one
        if hold_slack == 'none':
            if re.match(r'A_(DIN|ADDR|MEN|WEN|REN|BM)', group):
                sys.exit(f'no hold check at {pin}')
            continue
        if float(hold_slack) < hold[channel(pin)][0]:
            hold[channel(pin)] = (float(hold_slack), pin)
        if cells != '-':
            delay_cells[channel(pin)].update(cells.split(','))
    for name, (slack, pin) in sorted(hold.items()):
        hold_rows.append((corner, name, slack, len(delay_cells[name]), pin))
    limit_of = {}
    for lib in libs:
        macro = re.search(r'(RM_IHPSG13_1P_\w+?_bm_bist)', lib).group(1)
        limit_of[macro] = limits(lib)
    for group, (slew, pin) in sorted(worst.items()):
        limit = limit_of.get(masters[group], {}).get(group)
        if limit is None:
            sys.exit(f'no Liberty limit for {group} of {masters[group]}')
        rows.append((corner, group, slew, limit, pin))

print(f'{"corner":8} {"pins":8} {"worst":>7} {"limit":>7} {"slack":>7}  pin')
for corner, group, slew, limit, pin in rows:
    print(f'{corner:8} {group:8} {slew:7.3f} {limit:7.3f} {limit - slew:7.3f}  {pin}')

print()
print(f'{"corner":8} {"channel":10} {"hold":>7} {"delay cells":>11}  pin')
for corner, name, slack, count, pin in hold_rows:
    print(f'{corner:8} {name:10} {slack:7.3f} {count:11d}  {pin}')
