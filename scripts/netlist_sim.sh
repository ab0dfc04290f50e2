#!/bin/bash
# Four-state gate-level simulations of the chip netlist with the PDK's Verilog models
# Usage: scripts/netlist_sim.sh [reset|bist|all] [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

selection=${1:-all}
netlist=${2:-build/flow/results/ihp-sg13g2/bluffton/base/6_final.v}
out=build/netsim
sim_timeout=600

# The BIST fault case sticks one read data bit of this column's SRAM at 1
fault_column=5
fault_bit=13

fail() {
  echo "netlist_sim: FAIL: $*"
  exit 1
}

case "$selection" in
  reset | bist | all) ;;
  *) fail "unknown simulation '$selection' (reset, bist or all)" ;;
esac

# Tools and models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp_models=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
io_models=$kit/sg13g2_io/verilog/sg13g2_io.v
sram_models=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
sram_core_models=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
models=("$stdcell_models" "$udp_models" "$io_models" "$sram_models" "$sram_core_models")
for file in "${models[@]}" "$netlist"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
rm -f "$out"/*.vvp "$out"/*.log "$out"/netlist.v "$out"/cells.v "$out"/*.vh

# Netlist preparation
#
# Icarus evaluates the zero-delay kit flops in delta cycles, so a flop early in
# the clock tree changes its Q before a flop deeper in the tree has sampled,
# and bits are lost. We therefore rename every flop and latch in a copy of the
# netlist to a wrapper that delays Q by 100 ps. Flops whose output is a clock
# (the east dividers) get 20 ps instead, so that their clock edges still come
# before the data launched by the same core_clk edge. The SRAM keeps the kit's
# own 1 ns clock-to-A_DOUT path, which needs -gspecify.
echo "netlist_sim: preparing $netlist"
python3 - "$netlist" "$out" "$fault_column" "$fault_bit" "${models[@]}" <<'PYTHON' || fail "netlist preparation"
import re
import sys

netlist_path, out_dir, fault_column, fault_bit = sys.argv[1:5]
model_paths = sys.argv[5:]

DATA_DELAY = '0.1'
CLOCK_DELAY = '0.02'
PHYSICAL_ONLY = re.compile(r'(fill|decap|tap|antenna|bondpad|sealring|corner|logo)', re.I)

TOKEN = re.compile(r'''
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<attribute>\(\*.*?\*\))
  |(?P<string>"(?:\\.|[^"\\])*")
  |(?P<escaped>\\\S+)
  |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  |(?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<number>\d+(?:\.\d+)?)
  |(?P<punct>.)''', re.S | re.X)


def die(text):
    print(f'netlist_sim: {text}')
    sys.exit(1)


# Cell models: ports and kind
cells = {}
for path in model_paths:
    text = open(path).read()
    for match in re.finditer(r'\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule', text, re.S):
        name, header, body = match.groups()
        directions = {}
        for decl in re.finditer(r'\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]+);', body):
            for port in decl.group(2).split(','):
                directions[port.strip()] = decl.group(1)
        cells[name] = {
            'ports': [port.strip() for port in header.split(',') if port.strip()],
            'outputs': {port for port, direction in directions.items() if direction == 'output'},
            'inputs': {port for port, direction in directions.items() if direction == 'input'},
            'sequential': bool(re.search(r'\bihp_(dff|latch)\w*\s*\(', body)) and 'Q' in directions,
            'clock_gate': 'GCLK' in directions,
            'memory': name.startswith('RM_IHPSG13'),
            'pad_in': 'p2c' in directions,
        }

# Tokens of the netlist
text = open(netlist_path).read()
tokens = []
for match in TOKEN.finditer(text):
    kind = match.lastgroup
    if kind not in ('space', 'comment', 'attribute'):
        tokens.append((kind, match.group(), match.start(), match.end()))


def skip_balanced(index, opening='(', closing=')'):
    depth = 0
    while index < len(tokens):
        if tokens[index][1] == opening:
            depth += 1
        elif tokens[index][1] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    die('unbalanced parentheses in the netlist')


def statement_end(index):
    while index < len(tokens) and tokens[index][1] != ';':
        index += 1
    return index


# Vector widths of declared nets, to split bare vector connections into bits
ranges = {}


def bits_of(expression):
    """Bit keys of a connection expression (a net, a bit, a range or a concatenation)."""
    keys = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind in ('escaped', 'ident'):
            if index + 1 < len(expression) and expression[index + 1][1] == '[':
                close = index + 1
                while expression[close][1] != ']':
                    close += 1
                inner = [token[1] for token in expression[index + 2:close]]
                if ':' in inner:
                    high, low = int(inner[0]), int(inner[2])
                    step = 1 if high >= low else -1
                    keys += [f'{value} [{bit}]' for bit in range(high, low - step, -step)]
                else:
                    keys.append(f'{value} [{"".join(inner)}]')
                index = close + 1
                continue
            if value in ranges:
                high, low = ranges[value]
                step = 1 if high >= low else -1
                keys += [f'{value} [{bit}]' for bit in range(high, low - step, -step)]
            else:
                keys.append(value)
        index += 1
    return keys


DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1',
                'wand', 'wor', 'parameter', 'localparam', 'specify', 'defparam'}
instances = []
aliases = {}
module_count = 0
index = 0
while index < len(tokens):
    if tokens[index][1] != 'module':
        index += 1
        continue
    module_count += 1
    index = statement_end(index) + 1
    while tokens[index][1] != 'endmodule':
        kind, value, start, _ = tokens[index]
        end = statement_end(index)
        if value in DECLARATIONS:
            words = [token[1] for token in tokens[index:end]]
            if '[' in words:
                open_at = words.index('[')
                high, low = int(words[open_at + 1]), int(words[open_at + 3])
                for word in words[open_at + 5:]:
                    if word != ',':
                        ranges[word] = (high, low)
        elif value == 'assign':
            parts = [(token[0], token[1]) for token in tokens[index + 1:end]]
            words = [part[1] for part in parts]
            if '=' in words and ',' not in words:
                equals = words.index('=')
                for left_bit, right_bit in zip(bits_of(parts[:equals]), bits_of(parts[equals + 1:])):
                    aliases[left_bit] = right_bit
        else:
            cell_type = value
            cursor = index + 1
            if tokens[cursor][1] == '#':
                cursor = skip_balanced(cursor + 1)
            name = tokens[cursor][1]
            cursor += 1
            pins = {}
            if tokens[cursor][1] != '(':
                die(f'cannot parse the statement at byte {start}')
            close = skip_balanced(cursor)
            cursor += 1
            while cursor < close - 1:
                if tokens[cursor][1] == ',':
                    cursor += 1
                    continue
                if tokens[cursor][1] != '.':
                    die(f'positional connection in {name}')
                pin = tokens[cursor + 1][1]
                pin_close = skip_balanced(cursor + 2)
                pins[pin] = [(token[0], token[1]) for token in tokens[cursor + 3:pin_close - 1]]
                cursor = pin_close
            instances.append({'type': cell_type, 'name': name, 'pins': pins,
                              'type_span': (start, tokens[index][3]),
                              'span': (start, tokens[end][3])})
        index = end + 1
    index += 1

if module_count != 1:
    die(f'expected one flat module, found {module_count}')

# Cells without a model: physical-only cells are dropped, anything else is an error
removed = {}
kept = []
for instance in instances:
    if instance['type'] in cells:
        kept.append(instance)
    elif PHYSICAL_ONLY.search(instance['type']):
        removed[instance['type']] = removed.get(instance['type'], 0) + 1
    else:
        die(f'no model for cell {instance["type"]} ({instance["name"]})')

# Drivers of every bit
drivers = {}
for instance in kept:
    cell = cells[instance['type']]
    for pin, expression in instance['pins'].items():
        if pin in cell['outputs']:
            for key in bits_of(expression):
                drivers[key] = (instance, pin)


def driver_of(key):
    seen = set()
    while key in aliases and key not in seen:
        seen.add(key)
        key = aliases[key]
    return drivers.get(key)


# Flops whose output reaches a clock pin
CLOCK_PINS = ('CLK', 'GATE', 'GATE_N', 'A_CLK', 'A_BIST_CLK')
clock_sources = set()
visited = set()
pending = []
for instance in kept:
    cell = cells[instance['type']]
    if cell['sequential'] or cell['memory']:
        for pin in CLOCK_PINS:
            pending += bits_of(instance['pins'].get(pin, []))
while pending:
    key = pending.pop()
    if key in visited:
        continue
    visited.add(key)
    found = driver_of(key)
    if not found:
        continue
    instance, _ = found
    cell = cells[instance['type']]
    if cell['sequential']:
        clock_sources.add(instance['name'])
        continue
    if cell['memory'] or cell['pad_in']:
        continue
    if cell['clock_gate']:
        inputs = ['CLK']
    elif {'A0', 'A1', 'S'} <= cell['inputs']:
        inputs = [pin for pin in cell['inputs'] if pin.startswith('A')]
    else:
        inputs = cell['inputs']
    for pin in inputs:
        pending += bits_of(instance['pins'].get(pin, []))

# Registers that hold SRAM read data beside a valid bit. They load A_DOUT, or
# a word that came from it, whether or not a read was made, so they carry the
# unknown contents of the unwritten SRAM after reset.
SRAM_DATA = re.compile(r'\.(capture_word|spare_word|head_word|read_capture)\[')
flops = [instance for instance in kept if cells[instance['type']]['sequential']]
memories = [instance for instance in kept if cells[instance['type']]['memory']]
sram_data = {instance['name'] for instance in flops if SRAM_DATA.search(instance['name'])}

# Renamed copy of the netlist
pieces = []
position = 0
for instance in instances:
    if instance['type'] not in cells:
        start, end = instance['span']
        pieces += [text[position:start], f'/* {instance["type"]} removed */']
        position = end
    elif cells[instance['type']]['sequential']:
        start, end = instance['type_span']
        delay = CLOCK_DELAY if instance['name'] in clock_sources else DATA_DELAY
        pieces += [text[position:start], f'netsim_{instance["type"]} #({delay})']
        position = end
pieces.append(text[position:])
with open(f'{out_dir}/netlist.v', 'w') as handle:
    handle.write(''.join(pieces))

# Wrappers with the output delay
with open(f'{out_dir}/cells.v', 'w') as handle:
    handle.write('`timescale 1ns/1ps\n')
    for cell_type in sorted({instance['type'] for instance in flops}):
        cell = cells[cell_type]
        ports = cell['ports']
        connections = ', '.join(f'.{port}({port}_cell)' if port in cell['outputs'] else f'.{port}({port})'
                                for port in ports)
        handle.write(f'\nmodule netsim_{cell_type} ({", ".join(ports)});\n')
        handle.write(f'  parameter DELAY = {DATA_DELAY};\n')
        handle.write(f'  output {", ".join(sorted(cell["outputs"]))};\n')
        handle.write(f'  input {", ".join(port for port in ports if port in cell["inputs"])};\n')
        handle.write(f'  wire {", ".join(port + "_cell" for port in sorted(cell["outputs"]))};\n\n')
        handle.write(f'  {cell_type} kit_cell ({connections});\n')
        for port in sorted(cell['outputs']):
            handle.write(f'  assign #(DELAY) {port} = {port}_cell;\n')
        handle.write('endmodule\n')

# Fault site and flop census for the benches
fault_sites = [instance['name'] for instance in memories
               if f'g_column[{fault_column}].' in instance['name']]
if len(fault_sites) != 1:
    die(f'expected one SRAM of column {fault_column}, found {len(fault_sites)}')
with open(f'{out_dir}/fault_site.vh', 'w') as handle:
    handle.write(f'`define NETSIM_FAULT_BIT chip.{fault_sites[0]} .A_DOUT[{fault_bit}]\n')
    handle.write(f'localparam int FAULT_COLUMN = {fault_column};\n')
with open(f'{out_dir}/flop_census.vh', 'w') as handle:
    handle.write(f'localparam int FLOP_COUNT = {len(flops)};\n')
    handle.write(f'localparam int SRAM_DATA_COUNT = {len(sram_data)};\n\n')
    handle.write('task automatic flop_census;\n')
    for instance in flops:
        label = instance['name'].lstrip('\\').replace('\\', '\\\\').replace('"', '\\"')
        handle.write(f'  flop_seen("{label}", chip.{instance["name"]} .Q, '
                     f'1\'b{int(instance["name"] in sram_data)});\n')
    handle.write('endtask\n')

print(f'netlist_sim: {len(instances)} instances, {len(flops)} flops and latches, '
      f'{len(memories)} SRAMs, {len(sram_data)} SRAM data flops')
print(f'netlist_sim: clock source flops: {", ".join(sorted(name.lstrip(chr(92)) for name in clock_sources)) or "none"}')
if removed:
    print('netlist_sim: physical-only cells dropped: '
          + ', '.join(f'{count} {name}' for name, count in sorted(removed.items())))
PYTHON

# Compile and run
compile() {
  local bench=$1
  local started=$SECONDS
  iverilog -g2012 -gspecify -I "$out" -s "${bench}_tb" -o "$out/$bench.vvp" \
    "tests/netlist/${bench}_tb.v" "$out/cells.v" "$out/netlist.v" "${models[@]}" \
    >"$out/$bench.compile.log" 2>&1 || {
    grep -v -e 'warning' -e 'sorry: ifnone' "$out/$bench.compile.log" | head -20
    fail "$bench bench does not compile (see $out/$bench.compile.log)"
  }
  echo "netlist_sim: $bench compiled in $((SECONDS - started)) s"
}

# A run passes with exit status 0 and its PASS line
simulate() {
  local run=$1
  local bench=$2
  shift 2
  local started=$SECONDS
  timeout "$sim_timeout" vvp -n "$out/$bench.vvp" "$@" >"$out/$run.log" 2>&1
  local status=$?
  grep -E "^${bench}_tb: " "$out/$run.log"
  echo "netlist_sim: $run ran in $((SECONDS - started)) s, exit status $status"
  [ "$status" -eq 0 ] && grep -q "^${bench}_tb: PASS" "$out/$run.log"
}

failures=()

if [ "$selection" != bist ]; then
  compile reset
  simulate reset reset || failures+=(reset)
fi

if [ "$selection" != reset ]; then
  compile bist
  simulate bist_good bist || failures+=(bist_good)
  simulate bist_fault bist +fault || failures+=(bist_fault)
fi

if [ ${#failures[@]} -ne 0 ]; then
  fail "${failures[*]}"
fi
echo "netlist_sim: PASS"
