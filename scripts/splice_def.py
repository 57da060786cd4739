"""Splices the wiring of the changed nets, routed in a scratch session, into the base DEF."""
import argparse, re, sys

def sections(lines, name):
    start = next(i for i, l in enumerate(lines) if l.startswith(name + ' '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + name))
    return start, end

def net_blocks(lines, start, end):
    blocks, order, current, name = {}, [], [], None
    for line in lines[start + 1:end]:
        if line.startswith('    - '):
            name = line.split()[1]
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(';'):
            blocks[name] = current
            order.append(name)
            current = []
    return blocks, order

parser = argparse.ArgumentParser()
parser.add_argument('--base', required=True)
parser.add_argument('--routed', required=True)
parser.add_argument('--nets', required=True, help='file with the names of the changed nets, one a line')
parser.add_argument('--out', required=True)
args = parser.parse_args()
base = open(args.base).read().split('\n')
routed = open(args.routed).read().split('\n')
changed = [l.strip() for l in open(args.nets) if l.strip()]

# Everything ahead of the nets must be the same in both
bs, be = sections(base, 'COMPONENTS')
rs, re_ = sections(routed, 'COMPONENTS')
if base[bs:be] != routed[rs:re_]:
    sys.exit('splice: FAIL, the routed DEF has other components than the base')
base_start, base_end = sections(base, 'NETS')
routed_start, routed_end = sections(routed, 'NETS')
base_blocks, base_order = net_blocks(base, base_start, base_end)
routed_blocks, _ = net_blocks(routed, routed_start, routed_end)
out = base[:base_start]
order = list(base_order)
for name in changed:
    key = name.replace('[', '\\[').replace(']', '\\]')
    if key not in routed_blocks:
        sys.exit(f'splice: FAIL, net {name} is not in the routed DEF')
    if key not in base_blocks:
        order.append(key)
    base_blocks[key] = routed_blocks[key]
out.append(f'NETS {len(order)} ;')
for name in order:
    out.extend(base_blocks[name])
out.extend(base[base_end:])
open(args.out, 'w').write('\n'.join(out))
print(f'splice: {len(changed)} nets from {args.routed}, {len(order)} nets in {args.out}')
