#!/usr/bin/env python3
# scan chains of a flat netlist, traced from scan_in to scan_out, and the shift testbench for them
import re
import sys
from collections import defaultdict, deque

USAGE = 'usage: scan_shift_trace.py NETLIST OUT_DIR MODEL_FILE...'
SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')
KEYWORDS = {'input', 'output', 'inout', 'reg', 'wire', 'logic'}


def kind(master):
    name = SUFFIX.sub('', master)
    for prefix, what in (('SDF', 'scan_flop'), ('DFF', 'flop'), ('DLL', 'latch'), ('DHL', 'latch'),
                         ('ICG', 'clock_gate'), ('BUF', 'buffer'), ('HB', 'buffer'), ('INV', 'inverter'),
                         ('CKINV', 'inverter'), ('AND', 'and')):
        if name.startswith(prefix):
            return what
    return 'other'


def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        for module in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S):
            pins = {}
            for port in re.finditer(r'\b(input|output|inout)\b(?:\s*(?:reg|wire|logic)\b)?\s*(?:\[[^\]]*\])?'
                                    r'\s*([A-Za-z_][\w\s,]*)', module.group(2)):
                for name in re.split(r'[\s,]+', port.group(2).strip()):
                    if name in KEYWORDS:
                        break
                    if name:
                        pins[name] = port.group(1)
            directions[module.group(1)] = pins
    return directions


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token.split()[0]
    return re.sub(r'\s+', '', token)


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports = []
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.unmodelled = set()
        self.alias = {}

        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'(?m)//[^\n]*$', '', text)
        header = re.search(r'\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', text, flags=re.S)
        if not header:
            raise SystemExit('ERROR no module in %s' % path)
        self.top = header.group(1)
        body = text[header.end():text.index('endmodule', header.end())]

        instances = []
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout'):
                match = re.match(r'(\w+)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, flags=re.S)
                for name in match.group(4).split(','):
                    msb = None if match.group(2) is None else int(match.group(2))
                    lsb = None if match.group(3) is None else int(match.group(3))
                    self.ports.append((word, msb, lsb, net_name(name)))
            elif word == 'assign':
                match = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, flags=re.S)
                self.alias[self.find(net_name(match.group(1)))] = self.find(net_name(match.group(2)))
            elif word not in ('wire', 'tri', 'supply0', 'supply1'):
                match = re.match(r'(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, flags=re.S)
                if not match:
                    raise SystemExit('ERROR unreadable statement in %s: %s' % (path, statement[:120]))
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s][^()]*?|)\s*\)', match.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = net_name(pin.group(2))
                instances.append((match.group(1), match.group(2), pins))

        for direction, msb, lsb, name in self.ports:
            if msb is None:
                bits = [name]
            else:
                step = 1 if msb <= lsb else -1
                bits = ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
            for bit in bits:
                if direction == 'input':
                    self.drivers[self.find(bit)].append(('port', bit))
                else:
                    self.loads[self.find(bit)].append(('port', bit))
        for master, name, pins in instances:
            pins = {pin: self.find(net) for pin, net in pins.items()}
            self.instances[name] = (master, pins)
            if master not in directions:
                self.unmodelled.add(master)
                continue
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == 'output':
                    self.drivers[net].append((name, pin))
                elif direction is not None:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def master(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def pins(self, inst, direction):
        master, pins = self.instances[inst]
        return [net for name, net in pins.items() if self.directions.get(master, {}).get(name) == direction]

    def source(self, net):
        # through buffers only
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == 'port' or kind(self.master(inst)) != 'buffer':
                return drivers[0]
            net = self.pin(inst, 'A')
        return None

    def from_port(self, net, port):
        return self.source(net) == ('port', port)


def follow(netlist, net, ends):
    # the next chain element, through buffers, inverters and a gate with scan_en
    terminals = []
    gates = []
    seen = set()
    pending = deque([(net, 0)])
    while pending:
        current, parity = pending.popleft()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst == 'port':
                if pin in ends:
                    terminals.append(('port', pin, parity))
                continue
            what = kind(netlist.master(inst))
            output = netlist.pin(inst, 'Y')
            if what == 'scan_flop' and pin == 'SI':
                terminals.append(('flop', inst, parity))
            elif what == 'latch' and pin == 'D':
                terminals.append(('latch', inst, parity))
            elif what in ('buffer', 'inverter') and pin == 'A' and output is not None:
                pending.append((output, parity ^ (what == 'inverter')))
            elif what == 'and' and output is not None:
                others = [other for name, other in netlist.instances[inst][1].items() if name not in (pin, 'Y')]
                if others and all(netlist.from_port(other, 'scan_en') for other in others):
                    gates.append(inst)
                    pending.append((output, parity))
    return terminals, gates


def trace(netlist, chain, ends):
    elements = []
    gates = []
    parity = 0
    net = netlist.find('scan_in[%d]' % chain)
    while True:
        terminals, passed = follow(netlist, net, ends)
        flops = sum(1 for what, _ in elements if what == 'flop')
        if not terminals:
            raise ValueError('chain %d is broken after %d flops: net %s reaches no SI pin, lockup latch '
                             'or scan_out port' % (chain, flops, net))
        if len(terminals) > 1:
            raise ValueError('chain %d forks at net %s into %s'
                             % (chain, net, ', '.join('%s %s' % (what, name) for what, name, _ in terminals)))
        what, name, inversion = terminals[0]
        parity ^= inversion
        gates += passed
        if what == 'port':
            if name != 'scan_out[%d]' % chain:
                raise ValueError('chain %d ends at %s' % (chain, name))
            return elements, parity, gates
        if any(name == element for _, element in elements):
            raise ValueError('chain %d loops back to %s' % (chain, name))
        elements.append((what, name))
        if what == 'flop':
            net = netlist.pin(name, 'QN')
            parity ^= 1
        else:
            net = netlist.pin(name, 'Q')
        if net is None:
            raise ValueError('chain %d: %s has no output net' % (chain, name))


class Clocks:
    # the clock port behind a clock pin, through buffers, inverters and clock gates
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.gates = set()

    def domain(self, net):
        path = []
        result = None
        for _ in range(128):
            if net in self.cache:
                result = self.cache[net]
                break
            path.append(net)
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                result = 'no single driver on %s' % net
                break
            inst, pin = drivers[0]
            what = 'port' if inst == 'port' else kind(self.netlist.master(inst))
            if what == 'port':
                result = pin
                break
            if what in ('buffer', 'inverter'):
                net = self.netlist.pin(inst, 'A')
            elif what == 'clock_gate':
                self.gates.add(inst)
                net = self.netlist.pin(inst, 'CLK')
            else:
                result = '%s (%s)' % (inst, self.netlist.master(inst))
                break
        for visited in path:
            self.cache[visited] = result
        return result


def crossing_sources(netlist, clocks, flop):
    # other clocks whose flops reach D through at most one gate
    own = clocks.domain(netlist.pin(flop, 'CLK'))
    found = set()
    seen = set()
    pending = deque([(netlist.pin(flop, 'D'), 0)])
    while pending:
        net, depth = pending.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, _ in netlist.drivers.get(net, []):
            if inst == 'port':
                continue
            what = kind(netlist.master(inst))
            if what in ('scan_flop', 'flop', 'latch'):
                launch = clocks.domain(netlist.pin(inst, 'CLK'))
                if launch != own:
                    found.add(launch)
                continue
            cost = 0 if what in ('buffer', 'inverter') else 1
            if what != 'clock_gate' and depth + cost <= 1:
                pending.extend((input_net, depth + cost) for input_net in netlist.pins(inst, 'input'))
    return found


def synchroniser_sources(netlist, clocks, flop):
    # a synchroniser's first stage feeds one flop of its own clock through at most one gate, and
    # nothing else; a receiver loaded under a synchronised enable fans out further and is not one
    launches = crossing_sources(netlist, clocks, flop)
    if not launches:
        return set()
    own = clocks.domain(netlist.pin(flop, 'CLK'))
    stages = set()
    seen = set()
    pending = deque([(netlist.pin(flop, 'QN'), 0)])
    while pending:
        net, depth = pending.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst == 'port':
                if not pin.startswith('scan_out'):
                    return set()
                continue
            what = kind(netlist.master(inst))
            if what == 'scan_flop' and pin == 'SI':
                continue
            if what in ('scan_flop', 'flop'):
                if pin != 'D' or clocks.domain(netlist.pin(inst, 'CLK')) != own:
                    return set()
                stages.add(inst)
                continue
            cost = 0 if what in ('buffer', 'inverter') else 1
            if what in ('latch', 'clock_gate') or depth + cost > 1:
                return set()
            pending.extend((output, depth + cost) for output in netlist.pins(inst, 'output'))
    return launches if len(stages) == 1 else set()


def check_chain(netlist, clocks, chain, elements, notes):
    # a change of clock needs a lockup latch of the launching clock, transparent while it is low
    lines = []
    previous = None
    latches = []
    for position, (what, name) in enumerate(elements):
        domain = clocks.domain(netlist.pin(name, 'CLK'))
        lines.append('  %-5s %5d  %-24s %-10s %s' % (what, position, netlist.master(name), domain, name))
        if what == 'latch':
            latches.append((name, domain))
            continue
        if previous is None and latches:
            notes.append('chain %d: lockup latch ahead of the first flop' % chain)
        if previous is not None:
            before, before_domain = previous
            if domain != before_domain and not latches:
                notes.append('chain %d: %s (%s) follows %s (%s) without a lockup latch'
                             % (chain, name, domain, before, before_domain))
            for latch, latch_domain in latches:
                if domain == before_domain:
                    notes.append('chain %d: lockup latch %s between two flops of %s' % (chain, latch, domain))
                elif latch_domain != before_domain:
                    notes.append('chain %d: lockup latch %s is clocked by %s, not by the launching clock %s'
                                 % (chain, latch, latch_domain, before_domain))
                if not SUFFIX.sub('', netlist.master(latch)).startswith('DLL'):
                    notes.append('chain %d: lockup latch %s (%s) is not transparent while its clock is low'
                                 % (chain, latch, netlist.master(latch)))
        latches = []
        previous = (name, domain)
        if not netlist.from_port(netlist.pin(name, 'SE'), 'scan_en'):
            notes.append('chain %d: %s takes SE from %s, not from scan_en' % (chain, name, netlist.pin(name, 'SE')))
    if latches:
        notes.append('chain %d: lockup latch after the last flop' % chain)

    if previous is not None:
        launches = synchroniser_sources(netlist, clocks, previous[0])
        if launches:
            notes.append('chain %d ends on %s, the first stage of a synchroniser from %s'
                         % (chain, previous[0], ', '.join(sorted(launches))))
    return lines


def main():
    if len(sys.argv) < 4:
        raise SystemExit(USAGE)
    path, out_dir, models = sys.argv[1], sys.argv[2], sys.argv[3:]
    netlist = Netlist(path, read_directions(models))
    errors = []
    notes = []

    # ports and models
    if netlist.unmodelled:
        errors.append('no model for %s' % ', '.join(sorted(netlist.unmodelled)))
    names = {name for _, _, _, name in netlist.ports}
    for required in ('scan_in', 'scan_out', 'scan_en', 'clk', 'hclk', 'rst_n', 'hresetn'):
        if required not in names:
            errors.append('no port %s' % required)
    if errors:
        print('\n'.join('ERROR %s' % error for error in errors))
        return 1
    _, msb, lsb, _ = [port for port in netlist.ports if port[3] == 'scan_in'][0]
    chains = 1 if msb is None else abs(msb - lsb) + 1
    ends = {'scan_out[%d]' % chain for chain in range(chains)}

    # chains
    clocks = Clocks(netlist)
    traced = {}
    on_chains = set()
    lines = []
    for chain in range(chains):
        try:
            elements, parity, gates = trace(netlist, chain, ends)
        except ValueError as error:
            errors.append(str(error))
            continue
        flops = [name for what, name in elements if what == 'flop']
        traced[chain] = (len(flops), parity)
        on_chains.update(flops)
        print('TRACE chain %d: %d scan flops, %d lockup latches, inversion %d, scan_out through %s'
              % (chain, len(flops), len(elements) - len(flops), parity,
                 'AND gate %s with scan_en' % ', '.join(gates) if gates else 'buffers'))
        if not gates:
            notes.append('chain %d: scan_out[%d] follows the last flop in functional operation, because no '
                         'gate with scan_en holds it low' % (chain, chain))
        lines.append('chain %d length %d inversion %d' % (chain, len(flops), parity))
        lines += check_chain(netlist, clocks, chain, elements, notes)

    # flops off the chains, clocks and clock gates
    scan_flops = [name for name, (master, _) in netlist.instances.items() if kind(master) == 'scan_flop']
    missing = [name for name in scan_flops if name not in on_chains]
    if missing and not errors:
        errors.append('%d scan flops are on no chain, the first %s' % (len(missing), missing[0]))
    domains = defaultdict(int)
    for name in scan_flops:
        domains[clocks.domain(netlist.pin(name, 'CLK'))] += 1
    print('TRACE %d scan flops by clock: %s'
          % (len(scan_flops), ', '.join('%s %d' % item for item in sorted(domains.items(), key=str))))
    for domain, count in domains.items():
        if domain not in ('clk', 'hclk'):
            notes.append('%d scan flops are clocked from %s, not from clk or hclk' % (count, domain))
    for gate in sorted(clocks.gates):
        if not netlist.from_port(netlist.pin(gate, 'SE'), 'scan_en'):
            notes.append('clock gate %s takes SE from %s, not from scan_en, so it can stop the clock in shift'
                         % (gate, netlist.pin(gate, 'SE')))
    print('TRACE %d clock gates on scan flop clocks' % len(clocks.gates))

    with open('%s/chains.txt' % out_dir, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for note in notes:
        print('NOTE %s' % note)
    if errors:
        print('\n'.join('ERROR %s' % error for error in errors))
        return 1
    write_testbench(netlist, traced, chains, '%s/scan_shift_tb.sv' % out_dir)
    return 0


def write_testbench(netlist, traced, chains, path):
    # every chain compares more bits than the longest chain holds
    edges = 2 * max(length for length, _ in traced.values()) + 64
    held = ('scan_en', 'rst_n', 'hresetn')
    declarations = []
    connections = []
    for direction, msb, lsb, name in netlist.ports:
        width = '' if msb is None else '[%d:%d] ' % (msb, lsb)
        if name in ('clk', 'hclk'):
            declarations.append('  wire %s = tester_clk;' % name)
        elif direction == 'input':
            declarations.append("  logic %s%s = %s;" % (width, name, "'1" if name in held else "'0"))
        else:
            declarations.append('  wire %s%s;' % (width, name))
        connections.append('    .%s(%s)' % (name, name))
    chain_lines = '\n'.join('    length[%d] = %d;\n    inversion[%d] = %d;' % (chain, length, chain, parity)
                            for chain, (length, parity) in sorted(traced.items()))
    with open(path, 'w') as handle:
        handle.write(TEMPLATE.format(chains=chains, edges=edges, declarations='\n'.join(declarations),
                                     top=netlist.top, connections=',\n'.join(connections), chain_lines=chain_lines))


TEMPLATE = r'''`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int EDGES = {edges};

  logic tester_clk = 1'b0;

  // shift mode
{declarations}

  {top} dut (
{connections}
  );

  int length [CHAINS];
  int inversion [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  bit stream [CHAINS][1:EDGES + 1];

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // chains as traced, and a stream of their own
  initial begin
    bit [31:0] state;
{chain_lines}
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
      for (int c = 1; c <= EDGES + 1; c++) begin
        state = xorshift(state);
        stream[k][c] = state[16];
      end
      compared[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
      first_bad[k] = 0;
    end
  end

  // rising edge c at 10c ns. The bit for edge c is driven in the low phase, and scan_out is
  // sampled 1 ns before edge c, when it holds the bit that entered at edge c - length.
  initial begin
    bit expected;
    for (int c = 1; c <= EDGES + 1; c++) begin
      #5 tester_clk = 1'b0;
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream[k][c];
      end

      #3;
      for (int k = 0; k < CHAINS; k++) begin
        if (c > length[k]) begin
          expected = stream[k][c - length[k]] ^ inversion[k][0];
          compared[k]++;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
            unknown[k]++;
            if (first_bad[k] == 0) first_bad[k] = c - length[k];
          end else if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (first_bad[k] == 0) first_bad[k] = c - length[k];
          end
        end
      end

      #1;
      if (c <= EDGES) tester_clk = 1'b1;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN-CHAIN %0d length %0d inversion %0d compared %0d wrong %0d unknown %0d first_bad_bit %0d",
               k, length[k], inversion[k], compared[k], wrong[k], unknown[k], first_bad[k]);
    end
    $display("SCAN-SHIFT DONE edges %0d", EDGES);
    $finish;
  end

endmodule
'''

if __name__ == '__main__':
    sys.exit(main())
