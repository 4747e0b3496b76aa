#!/usr/bin/env python3
"""Clock tree of a routed layout: its cells by branch, size and level, with their power."""
import argparse
import collections
import re

CLOCK_PORTS = ('clk', 'apb_pclk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3')
CLOCK_CELL = re.compile(r'sg13g2_(buf|inv|slgcp|mux2|dlygate)')
REGISTER = re.compile(r'sg13g2_(sdf|df|dll|dlh)')
OUTPUTS = ('X', 'Y', 'GCLK')
NOT_CLOCK = ('S', 'GATE', 'SCE')
SIZES = ('buf_1', 'buf_2', 'buf_4', 'buf_8', 'buf_16')


def read_def(path):
    masters = {}
    nets = {}
    length = {}
    section = None
    net = None
    units = 1000.0
    segment = re.compile(r'(?:ROUTED|NEW) \S+(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) '
                         r'\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)')
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = float(text.split()[3])
            if text.startswith(('COMPONENTS', 'NETS')):
                section = text.split()[0]
                continue
            if text.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS' and text.startswith('- '):
                words = text.split()
                masters[words[1]] = words[2]
            elif section == 'NETS':
                if text.startswith('- '):
                    net = text.split()[1]
                    nets[net] = []
                    length[net] = 0.0
                if net is None:
                    continue
                if not text.startswith(('+', 'NEW')):
                    nets[net] += re.findall(r'\( (\S+) (\S+) \)', text)
                for x1, y1, x2, y2 in segment.findall(text):
                    x2 = x1 if x2 == '*' else x2
                    y2 = y1 if y2 == '*' else y2
                    length[net] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
                if text.endswith(';'):
                    net = None
    return masters, nets, length


def read_power(path):
    power = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            power[fields[0].replace('\\', '')] = (float(fields[2]) * 1e3, float(fields[3]) * 1e3)
    return power


def build_tree(masters, nets, length, power):
    pin_net = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
    roots = [net for net, pins in nets.items() if ('PIN', net) in pins and net in CLOCK_PORTS]
    tree = {}
    queue = [(net, None) for net in roots]
    while queue:
        net, parent = queue.pop(0)
        for inst, pin in nets[net]:
            if inst == 'PIN' or pin in OUTPUTS or pin in NOT_CLOCK or inst in tree:
                continue
            master = masters[inst]
            if not CLOCK_CELL.match(master):
                continue
            output = next((pin_net[(inst, name)] for name in OUTPUTS if (inst, name) in pin_net), None)
            if output is None:
                continue
            sinks = [masters[sink] for sink, sink_pin in nets[output] if sink != 'PIN' and sink_pin not in OUTPUTS]
            registers = sum(1 for sink in sinks if REGISTER.match(sink) or sink.startswith('RM_'))
            gated = parent is not None and (tree[parent]['gated'] or tree[parent]['master'].startswith('sg13g2_slgcp'))
            if master.startswith('sg13g2_mux2'):
                depth = 0
            elif parent is None or tree[parent]['depth'] is None:
                depth = None
            else:
                depth = tree[parent]['depth'] + (0 if master.startswith('sg13g2_slgcp') else 1)
            tree[inst] = dict(master=master, parent=parent, gated=gated, depth=depth, registers=registers,
                              fanout=len(sinks), wire=length.get(output, 0.0),
                              power=power.get(inst.replace('\\', ''), (0.0, 0.0)))
            queue.append((output, inst))
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--power', required=True, help="sign-off's power/instances.tsv of that layout")
    args = parser.parse_args()

    masters, nets, length = read_def(args.def_file)
    tree = build_tree(masters, nets, length, read_power(args.power))

    print('branch   kind   cells  internal mW  switching mW  wire mm  fanout  sizes')
    groups = collections.defaultdict(list)
    for cell in tree.values():
        kind = 'leaf' if cell['registers'] else 'inner'
        groups[('gated' if cell['gated'] else 'free', kind)].append(cell)
    for key in sorted(groups):
        cells = groups[key]
        sizes = collections.Counter(cell['master'].replace('sg13g2_', '') for cell in cells)
        print('%-8s %-6s %5d %12.3f %13.3f %8.1f %7.2f  %s' % (
            key[0], key[1], len(cells), sum(cell['power'][0] for cell in cells),
            sum(cell['power'][1] for cell in cells), sum(cell['wire'] for cell in cells) / 1000.0,
            sum(cell['fanout'] for cell in cells) / len(cells), ' '.join('%s:%d' % item for item in sorted(sizes.items()))))
    print('all %24.3f %13.3f %8.1f' % (sum(cell['power'][0] for cell in tree.values()),
                                       sum(cell['power'][1] for cell in tree.values()),
                                       sum(cell['wire'] for cell in tree.values()) / 1000.0))

    print()
    print('buffers and inverters by level below the clock muxes')
    print('level  ' + ' '.join('%6s' % size for size in SIZES) + '  others  wire mm      mW')
    levels = collections.defaultdict(list)
    for cell in tree.values():
        if re.match(r'sg13g2_(buf|inv)_', cell['master']):
            levels[cell['depth']].append(cell)
    for level in sorted(levels, key=lambda level: -1 if level is None else level):
        cells = levels[level]
        sizes = collections.Counter(cell['master'].replace('sg13g2_', '') for cell in cells)
        print('%5s  ' % ('above' if level is None else level) + ' '.join('%6d' % sizes[size] for size in SIZES) + '  %6d  %7.1f  %6.2f' % (
            sum(count for size, count in sizes.items() if size not in SIZES), sum(cell['wire'] for cell in cells) / 1000.0,
            sum(sum(cell['power']) for cell in cells)))

    print()
    for branch in (False, True):
        leaves = [cell for cell in tree.values() if cell['registers'] and cell['gated'] == branch]
        fanout = collections.Counter(cell['registers'] for cell in leaves)
        print('%s leaves %d, registers each: %s' % ('gated' if branch else 'free', len(leaves),
                                                   ' '.join('%d:%d' % item for item in sorted(fanout.items()))))


if __name__ == '__main__':
    main()
