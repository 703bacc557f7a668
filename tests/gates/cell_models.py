#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Zero-delay kit cell models written from Liberty
# ============================================================================
"""Write Verilog models of the standard cells from their Liberty files.

Flip-flops update with non-blocking assignments, so a leaf flop never sees
data launched at the same edge, however many buffers its clock passed
through. Combinational cells are continuous assignments of the Liberty
function, which keeps four-state semantics.
"""

import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PG_PIN = re.compile(r'^\s*pg_pin\s*\(')
GROUP = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
STATETABLE = re.compile(r'^\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"')
ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|internal_node|clocked_on|next_state|'
                       r'clear|preset|clear_preset_var1|clear_preset_var2|data_in|enable)\s*:\s*"?([^";]*)"?\s*;')


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(path, cells):
    cell = None
    target = None
    with open_text(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                name = match.group(1)
                cell = None if name in cells else {'name': name, 'pins': {}, 'order': [], 'state': None}
                if cell is not None:
                    cells[name] = cell
                target = None
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match:
                target = cell['pins'].setdefault(match.group(1), {})
                if match.group(1) not in cell['order']:
                    cell['order'].append(match.group(1))
                continue
            if PG_PIN.match(line):
                target = {}
                continue
            match = GROUP.match(line)
            if match:
                target = {'kind': match.group(1), 'variables': (match.group(2), match.group(3))}
                cell['state'] = target
                continue
            match = STATETABLE.match(line)
            if match:
                target = {'kind': 'statetable', 'inputs': match.group(1).split(), 'variables': match.group(2).split()}
                cell['state'] = target
                continue
            match = ATTRIBUTE.match(line)
            if match and target is not None:
                target[match.group(1)] = match.group(2).strip()


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
def expression(text):
    text = text.replace('*', '&').replace('+', '|').replace('!', '~')
    text = re.sub(r"(\w+)'", r'~\1', text)
    if text.strip() in ('1', '0'):
        return "1'b" + text.strip()
    return text


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def model(cell):
    pins = cell['pins']
    ports = [name for name in cell['order'] if pins[name].get('direction') in ('input', 'output')]
    outputs = [name for name in ports if pins[name]['direction'] == 'output']
    lines = ['module %s (%s);' % (cell['name'], ', '.join(ports))]
    for name in ports:
        lines.append('  %s %s;' % (pins[name]['direction'], name))

    state = cell['state']
    if state is None:
        for name in outputs:
            if 'function' not in pins[name]:
                raise ValueError('%s/%s has no function' % (cell['name'], name))
            lines.append('  assign %s = %s;' % (name, expression(pins[name]['function'])))

    elif state['kind'] == 'ff':
        first, second = state['variables']
        lines.append('  reg %s;' % first)
        lines.append('  wire %s = ~%s;' % (second, first))
        events = ['posedge %s' % state['clocked_on']] if not state['clocked_on'].startswith('!') \
            else ['negedge %s' % state['clocked_on'][1:]]
        branches = []
        for key, value in (('clear', "1'b0"), ('preset', "1'b1")):
            if key in state:
                condition = state[key]
                if not re.fullmatch(r'!?\w+', condition):
                    raise ValueError('%s: %s %s' % (cell['name'], key, condition))
                events.append(('negedge ' if condition.startswith('!') else 'posedge ') + condition.lstrip('!'))
                branches.append((expression(condition), value))
        lines.append('  always @(%s) begin' % ' or '.join(events))
        if len(branches) == 2:
            both = {'L': "1'b0", 'H': "1'b1"}.get(state.get('clear_preset_var1', 'X'), "1'bx")
            lines.append('    if ((%s) && (%s)) %s <= %s;' % (branches[0][0], branches[1][0], first, both))
            lines.append('    else if (%s) %s <= %s;' % (branches[0][0], first, branches[0][1]))
            lines.append('    else if (%s) %s <= %s;' % (branches[1][0], first, branches[1][1]))
            lines.append('    else %s <= %s;' % (first, expression(state['next_state'])))
        elif len(branches) == 1:
            lines.append('    if (%s) %s <= %s;' % (branches[0][0], first, branches[0][1]))
            lines.append('    else %s <= %s;' % (first, expression(state['next_state'])))
        else:
            lines.append('    %s <= %s;' % (first, expression(state['next_state'])))
        lines.append('  end')
        for name in outputs:
            lines.append('  assign %s = %s;' % (name, expression(pins[name]['function'])))

    elif state['kind'] == 'latch':
        first, second = state['variables']
        lines.append('  reg %s;' % first)
        lines.append('  wire %s = ~%s;' % (second, first))
        lines.append('  always @* if (%s) %s <= %s;' % (expression(state['enable']), first,
                                                       expression(state['data_in'])))
        for name in outputs:
            lines.append('  assign %s = %s;' % (name, expression(pins[name]['function'])))

    elif state['kind'] == 'statetable' and state['inputs'] == ['CLK', 'ENA', 'SE']:
        # Clock gate: the enable latch is open while the clock is low
        variable = state['variables'][0]
        lines.append('  reg %s;' % variable)
        lines.append('  always @* if (!CLK) %s <= ENA | SE;' % variable)
        for name in outputs:
            lines.append('  assign %s = %s;' % (name, expression(pins[name]['state_function'])))

    else:
        raise ValueError('%s: no model for its state' % cell['name'])

    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('libraries', nargs='+')
    args = parser.parse_args()

    cells = {}
    for path in args.libraries:
        read_liberty(path, cells)
    if not cells:
        sys.exit('no cells in %s' % ' '.join(args.libraries))

    text = ['// Written by cell_models.py from %d Liberty files' % len(args.libraries), '`timescale 1ns/1ps', '']
    for name in sorted(cells):
        text.append(model(cells[name]))
        text.append('')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(text))
    print('%d cell models in %s' % (len(cells), args.out))


if __name__ == '__main__':
    main()
