#!/usr/bin/env python3
"""Address decode terms of the CSR in a flat gate netlist, and release 1.5's change in gates checked against them.

Every net is simulated on all 1,024 values of the write or read word register (bits 11:2), with every other
register and port drawn at random in two independent draws. A net that gives the same values in both draws is a
function of the word alone, and its address set is printed (--list). --check takes the change of
grade900_eco1/gates.tcl, verifies the address set of each term net that it names, applies its connections to the
netlist in memory and compares the next state of bresp_q[1] and the ID read path with release 1.5's function."""
import argparse
import functools
import gzip
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r'^(SDFH|DFFH|DFFL|DFFASR|ICG|DHL|DLL|fake|TIEHI|TIELO)')
ENGINE = [0x100 + 4 * k for k in range(16)]
WRITABLE = [0x004, 0x008, 0x00C, 0x010, 0x014, 0x020, 0x028]


def read_functions(libs):
    functions = {}
    for lib in libs:
        text = (gzip.open if lib.endswith('.gz') else open)(lib, 'rt').read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            end = text.find('\n  cell (', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                if function and 'direction : output' in pin.group(2) and not SEQUENTIAL.match(cell):
                    expression = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    functions.setdefault(cell, {})[pin.group(1)] = compile(expression, cell, 'eval')
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.\$\']+)\s*\)', body)}
        instances[name.lstrip('\\').strip()] = (cell, pins)
    return instances


def net_name(name):
    return '\\' + name if any(c in name for c in '.[]$') else name


class Simulation:
    """Bit-parallel values of every net; one bit per value of the chosen variables."""

    def __init__(self, instances, functions, variables, seed, fixed=None):
        self.instances, self.functions = instances, functions
        self.width = 1 << len(variables)
        self.mask = (1 << self.width) - 1
        self.random = random.Random(seed)
        self.values = dict(fixed or {})
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if cell in functions and pin in functions[cell]:
                    self.driver[net] = (cell, pins, pin)
        for k, net in enumerate(variables):
            block, pattern, step = 1 << k, 0, 0
            while step < self.width:
                pattern |= ((1 << block) - 1) << (step + block)
                step += 2 * block
            self.values[net] = pattern & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            cell, pins, output = driver
            code = self.functions[cell][output]
            inputs = [pin for pin in code.co_names]
            missing = [pins[pin] for pin in inputs if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = eval(code, {}, {pin: self.values[pins[pin]] for pin in inputs}) & self.mask
            stack.pop()
        return self.values[net]


def register_outputs(instances):
    outputs = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(('SDFH', 'DFFH')) and 'QN' in pins:
            outputs[name.split('$')[0]] = pins['QN']
    return outputs


def word_nets(outputs, register):
    return [outputs[f'csr.{register}[{bit}]'] for bit in range(2, 12)]


def address_of(index):
    # The variables are the registers' QN outputs, so a set bit is a clear address bit.
    return (~index & 0x3FF) << 2


def address_set(value):
    return {address_of(i) for i in range(1024) if (value >> i) & 1}


def term_sets(instances, functions, outputs, register):
    words = word_nets(outputs, register)
    first = Simulation(instances, functions, words, 1)
    second = Simulation(instances, functions, words, 2)
    sets = {}
    for net in first.driver:
        value = first.value(net)
        if value == second.value(net) and value not in (0, first.mask):
            sets[net] = address_set(value)
    return sets


def show(addresses):
    everything = {address_of(i) for i in range(1024)}
    if len(addresses) > 512:
        return 'all but ' + ' '.join(f'{a:03x}' for a in sorted(everything - addresses))
    return ' '.join(f'{a:03x}' for a in sorted(addresses))


def read_plan(path):
    script = """source [lindex $argv 0]
foreach s $eco_spares {
    puts "spare [dict get $s use] [dict get $s output] | [dict get $s inputs] | [join [dict get $s loads] { }]"
}
foreach t $eco_terms {
    set bit [expr {[dict exists $t bit] ? [dict get $t bit] : {- -}}]
    puts "term [dict get $t net] [dict get $t side] $bit [expr {[dict exists $t addresses] ? [dict get $t addresses] : {}}]"
}
"""
    result = subprocess.run(['tclsh', '/dev/stdin', path], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f'csr terms: FAIL, {path} could not be read: {result.stderr.strip()}')
    spares, terms = [], []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == 'spare':
            head, inputs, loads = line.split(' | ')
            pairs, load_words = inputs.split(), loads.split()
            spares.append({'use': words[1], 'output': words[2],
                           'inputs': dict(zip(pairs[0::2], pairs[1::2])),
                           'loads': list(zip(load_words[0::2], load_words[1::2]))})
        elif words[0] == 'term':
            terms.append({'net': words[1], 'side': words[2], 'bit': words[3:5], 'addresses': words[5:]})
    return spares, terms


def expand(addresses):
    out = set()
    for text in addresses:
        out |= set(ENGINE) if text == 'engine' else {int(text, 16)}
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--list', action='store_true')
    parser.add_argument('--check')
    args = parser.parse_args()
    functions = read_functions(args.lib)
    instances = read_netlist(args.netlist)
    outputs = register_outputs(instances)
    failures = []

    if args.list:
        for side, register in (('write', 'write_word_q'), ('read', 'read_word_q')):
            for net, addresses in sorted(term_sets(instances, functions, outputs, register).items()):
                if len(addresses) <= 24 or len(addresses) >= 1000:
                    print(f'csr terms: {side} {net.lstrip(chr(92))}: {show(addresses)}')

    if args.check:
        spares, terms = read_plan(args.check)
        sets = {side: term_sets(instances, functions, outputs, register)
                for side, register in (('write', 'write_word_q'), ('read', 'read_word_q'))}
        for term in terms:
            if term['bit'][0] != '-':
                bit, level = map(int, term['bit'])
                register = 'write_word_q' if term['side'] == 'write' else 'read_word_q'
                sim = Simulation(instances, functions, word_nets(outputs, register), 1)
                found = address_set(sim.value(net_name(term['net'])))
                wanted = {address_of(i) for i in range(1024) if (address_of(i) >> bit) & 1 == level}
                if found != wanted:
                    failures.append(f"term {term['net']} is not word bit {bit} at {level}")
                else:
                    print(f"csr terms: {term['side']} {term['net']}: address bit {bit} at {level}, as planned")
                continue
            if not term['addresses']:
                continue
            found = sets[term['side']].get(net_name(term['net']))
            wanted = expand(term['addresses'])
            # A decode of the low word bits alone may repeat in the high bits; only 0x000 to 0x13c must agree.
            if found is None or {a for a in found if a < 0x140} != wanted:
                failures.append(f"term {term['net']} is not the {term['side']} decode of {show(wanted)}"
                                f" (it decodes {show(found) if found else 'no address set'})")
            else:
                print(f"csr terms: {term['side']} {term['net']}: {show(wanted)}, as planned")

        # The change applied in memory
        for spare in spares:
            if spare['use'] not in instances:
                failures.append(f"no spare {spare['use']}")
                continue
            cell, pins = instances[spare['use']]
            for pin, net in spare['inputs'].items():
                pins[pin] = net_name(net)
            pins[next(iter(functions[cell]))] = spare['output']
            for load, pin in spare['loads']:
                instances[load][1][pin] = spare['output']

        words = word_nets(outputs, 'write_word_q')
        controls = [outputs[f'csr.{r}'] for r in ('awready_q', 'wready_q', 'bvalid_q', 'rvalid_q')]
        resets = [outputs['cfg_reset_sync.stage[2]'], 'test_mode', 'cfg_rst_n']
        state = outputs['csr.bresp_q[1]']
        d_net = instances['csr.bresp_q[1]$_DFFE_PP_'][1]['D']
        reset_net = instances['csr._0947_'][1]['A']
        for seed in (1, 2):
            sim = Simulation(instances, functions, words + controls + resets + [state], seed)
            mask = sim.mask
            q = [~sim.values[n] & mask for n in words]

            def decode(address):
                bits = [q[i] if (address >> (i + 2)) & 1 else ~q[i] & mask for i in range(10)]
                return functools.reduce(lambda x, y: x & y, bits)
            writable = functools.reduce(lambda x, y: x | y, map(decode, WRITABLE))
            go = functools.reduce(lambda x, y: x & y, [sim.values[n] for n in controls])
            in_reset = sim.value(reset_net)
            target = ~in_reset & ((go & ~writable) | (~go & ~sim.values[state])) & mask
            if sim.value(d_net) != target:
                failures.append(f'bresp_q[1] next state differs from "writable ? OKAY : SLVERR" in draw {seed}')
            else:
                print(f'csr terms: bresp_q[1] next state is SLVERR exactly for a write to no writable register'
                      f' ({sim.width} values, draw {seed})')

        words = word_nets(outputs, 'read_word_q')
        d_net = instances['csr.rdata_q[8]$_DFF_P_'][1]['D']
        for seed in (1, 2):
            changed = Simulation(instances, functions, words, seed)
            selected = functools.reduce(lambda x, y: x & y, [changed.values[n] for n in words])
            base_instances = read_netlist(args.netlist)
            base = Simulation(base_instances, functions, words, seed)
            old, new = base.value(d_net), changed.value(d_net)
            if (new & selected) != selected or (new & ~selected) != (old & ~selected):
                failures.append(f'rdata_q[8] input is not "1 for ID, else as before" in draw {seed}')
            else:
                print(f'csr terms: rdata_q[8] input is 1 for a read of ID and as before for every other address'
                      f' (draw {seed})')

    for failure in failures:
        print(f'FAIL {failure}')
    print(f"csr terms: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
