#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist and write the shift testbench for them.

usage: scan_shift_trace.py NETLIST OUT_DIR MODEL_FILE...

Each chain k is followed from the port scan_in[k] through the SI pin and QN output of each scan
flop (SDF*), the D pin and Q output of any lockup latch (DLL*, DHL*), and any buffer or inverter
between them, to the port scan_out[k], which may be reached through a buffer or through an AND
gate whose other inputs come from scan_en. The chain's length (scan flops) and inversion (the
parity of QN outputs and inverters) come from that trace alone. Pin directions come from the cell
models. A chain that breaks, forks, loops or ends at another port, and a scan flop on no chain,
are errors (exit 1). Conditions that would stop or endanger a shift on silicon but that a
zero-delay simulation does not show are printed as NOTE lines.

Writes OUT_DIR/chains.txt (every chain, element by element) and OUT_DIR/scan_shift_tb.sv.
"""
import re
import sys
from collections import defaultdict, deque

SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')
KEYWORDS = {'input', 'output', 'inout', 'reg', 'wire', 'logic'}


def base(master):
    return SUFFIX.sub('', master)


def kind(master):
    name = base(master)
    if name.startswith('SDF'):
        return 'scan_flop'
    if name.startswith('DLL') or name.startswith('DHL'):
        return 'latch'
    if name.startswith('BUF') or name.startswith('HB'):
        return 'buffer'
    if name.startswith('INV') or name.startswith('CKINV'):
        return 'inverter'
    if name.startswith('AND'):
        return 'and'
    if name.startswith('ICG'):
        return 'clock_gate'
    if name.startswith('DFF'):
        return 'flop'
    return 'other'


def read_directions(paths):
    """module name -> {pin: 'input'|'output'|'inout'} from Verilog models, both port styles"""
    directions = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S):
            pins = {}
            for port in re.finditer(r'\b(input|output|inout)\b((?:\s*(?:reg|wire|logic)\b)?\s*(?:\[[^\]]*\])?)'
                                    r'\s*([A-Za-z_][\w\s,]*)', match.group(2)):
                for name in re.split(r'[\s,]+', port.group(3).strip()):
                    if not name:
                        continue
                    if name in KEYWORDS:
                        break
                    pins[name] = port.group(1)
            name = match.group(1)
            directions[name] = pins
            # the kit models its RVT cells only; the LVT and SLVT cells behave alike
            if name.endswith('_ASAP7_75t_R'):
                for suffix in ('_ASAP7_75t_L', '_ASAP7_75t_SL'):
                    directions.setdefault(name[:-len('_ASAP7_75t_R')] + suffix, pins)
    return directions


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token.split()[0]
    return re.sub(r'\s+', '', token)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'(?m)//[^\n]*$', '', text)
    header = re.search(r'\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', text, flags=re.S)
    if not header:
        raise SystemExit('ERROR no module in %s' % path)
    top = header.group(1)
    body = text[header.end():text.index('endmodule', header.end())]
    ports = []          # (direction, msb, lsb or None, name)
    instances = []      # (master, name, {pin: net})
    aliases = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ('input', 'output', 'inout'):
            match = re.match(r'(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$',
                             statement, flags=re.S)
            for name in match.group(4).split(','):
                msb = int(match.group(2)) if match.group(2) is not None else None
                lsb = int(match.group(3)) if match.group(3) is not None else None
                ports.append((match.group(1), msb, lsb, net_name(name)))
            continue
        if word in ('wire', 'supply0', 'supply1', 'tri'):
            continue
        if word == 'assign':
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, flags=re.S)
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r'(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit('ERROR unreadable statement in %s: %s' % (path, statement[:120]))
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s][^()]*?|)\s*\)', match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances.append((match.group(1), match.group(2), pins))
    return top, ports, instances, aliases


class Netlist:
    def __init__(self, path, directions):
        self.top, self.ports, instances, aliases = read_netlist(path)
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.unknown_masters = set()
        # an assign makes two names one net
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.port_bits = {}
        for direction, msb, lsb, name in self.ports:
            if msb is None:
                bits = [name]
            else:
                step = 1 if msb <= lsb else -1
                bits = ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]
            for bit in bits:
                self.port_bits[self.find(bit)] = (direction, bit)
                if direction == 'input':
                    self.drivers[self.find(bit)].append(('port', bit))
                else:
                    self.loads[self.find(bit)].append(('port', bit))
        for master, name, pins in instances:
            pins = {pin: self.find(net) for pin, net in pins.items()}
            self.instances[name] = (master, pins)
            if master not in directions:
                self.unknown_masters.add(master)
                continue
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == 'output':
                    self.drivers[net].append((name, pin))
                elif direction is not None:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def master(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def source(self, net, depth=0):
        """the port or cell behind a net, through buffers (not inverters): ('port', name) or (inst, pin)"""
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst != 'port' and kind(self.master(inst)) == 'buffer':
                net = self.pin(inst, 'A')
                continue
            return drivers[0]
        return None

    def from_port(self, net, port):
        return self.source(net) == ('port', port)


def follow(netlist, net, chain_port_bits):
    """the next chain element after a net: buffers, inverters and the scan_en gate are passed through"""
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
                if pin in chain_port_bits:
                    terminals.append(('port', pin, parity))
                continue
            what = kind(netlist.master(inst))
            if what == 'scan_flop' and pin == 'SI':
                terminals.append(('flop', inst, parity))
            elif what == 'latch' and pin == 'D':
                terminals.append(('latch', inst, parity))
            elif what in ('buffer', 'inverter') and pin == 'A':
                output = netlist.pin(inst, 'Y')
                if output is not None:
                    pending.append((output, parity ^ (what == 'inverter')))
            elif what == 'and':
                others = [net for name, net in netlist.instances[inst][1].items()
                          if name != pin and name != 'Y']
                output = netlist.pin(inst, 'Y')
                if others and output is not None and all(netlist.from_port(other, 'scan_en') for other in others):
                    gates.append(inst)
                    pending.append((output, parity))
    return terminals, gates


def trace(netlist, chain, chain_port_bits):
    """a chain as a list of ('flop'|'latch', inst) and its ending ('port', bit, gates), or an error"""
    elements = []
    visited = set()
    net = netlist.find('scan_in[%d]' % chain)
    parity = 0
    gates_used = []
    while True:
        terminals, gates = follow(netlist, net, chain_port_bits)
        if not terminals:
            raise ValueError('chain %d is broken after %d flops: net %s reaches no SI pin, lockup latch or scan_out port'
                             % (chain, sum(1 for e in elements if e[0] == 'flop'), net))
        if len(terminals) > 1:
            raise ValueError('chain %d forks at net %s into %s' % (
                chain, net, ', '.join('%s %s' % (t[0], t[1]) for t in terminals)))
        what, name, inversion = terminals[0]
        parity ^= inversion
        gates_used += gates
        if what == 'port':
            if name != 'scan_out[%d]' % chain:
                raise ValueError('chain %d ends at %s' % (chain, name))
            return elements, parity, gates_used
        if name in visited:
            raise ValueError('chain %d loops back to %s' % (chain, name))
        visited.add(name)
        elements.append((what, name))
        if what == 'flop':
            net = netlist.pin(name, 'QN')
            parity ^= 1
        else:
            net = netlist.pin(name, 'Q')
        if net is None:
            raise ValueError('chain %d: %s has no output net' % (chain, name))


class Clocks:
    """the clock port behind a clock pin, through buffers, inverters and clock gates"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.gates = set()
        self.odd = {}

    def domain(self, net):
        if net in self.cache:
            return self.cache[net]
        path = []
        result = None
        current = net
        inverted = 0
        for _ in range(128):
            if current in self.cache:
                result = self.cache[current]
                break
            path.append(current)
            drivers = self.netlist.drivers.get(current, [])
            if len(drivers) != 1:
                result = 'undriven %s' % current if not drivers else 'multiply driven %s' % current
                break
            inst, pin = drivers[0]
            if inst == 'port':
                result = pin
                break
            what = kind(self.netlist.master(inst))
            if what in ('buffer', 'inverter'):
                inverted ^= what == 'inverter'
                current = self.netlist.pin(inst, 'A')
            elif what == 'clock_gate':
                self.gates.add(inst)
                current = self.netlist.pin(inst, 'CLK')
            else:
                self.odd.setdefault(inst, current)
                result = 'cell %s (%s)' % (inst, self.netlist.master(inst))
                break
        for net in path:
            self.cache[net] = result
        return result


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    path, out_dir, models = sys.argv[1], sys.argv[2], sys.argv[3:]
    directions = read_directions(models)
    netlist = Netlist(path, directions)
    errors = []
    notes = []
    if netlist.unknown_masters:
        errors.append('no model for %s' % ', '.join(sorted(netlist.unknown_masters)))
    port_names = {name for _, _, _, name in netlist.ports}
    for required in ('scan_in', 'scan_out', 'scan_en', 'clk', 'hclk', 'rst_n', 'hresetn'):
        if required not in port_names:
            errors.append('no port %s' % required)
    if errors:
        for error in errors:
            print('ERROR %s' % error)
        return 1
    scan_in = [p for p in netlist.ports if p[3] == 'scan_in'][0]
    chains = abs(scan_in[1] - scan_in[2]) + 1 if scan_in[1] is not None else 1
    chain_port_bits = {'scan_out[%d]' % k for k in range(chains)}

    clocks = Clocks(netlist)
    traced = {}
    on_chains = set()
    lines = []
    for chain in range(chains):
        try:
            elements, parity, gates = trace(netlist, chain, chain_port_bits)
        except ValueError as error:
            errors.append(str(error))
            continue
        flops = [name for what, name in elements if what == 'flop']
        latches = [name for what, name in elements if what == 'latch']
        traced[chain] = (len(flops), parity)
        on_chains.update(flops)
        ending = 'AND gate %s with scan_en' % ', '.join(gates) if gates else 'buffers'
        print('TRACE chain %d: %d scan flops, %d lockup latches, inversion %d, scan_out through %s'
              % (chain, len(flops), len(latches), parity, ending))
        if not gates:
            notes.append('chain %d: scan_out[%d] is driven from the chain through buffers alone, so it follows '
                         'the last flop in functional operation instead of staying low' % (chain, chain))
        lines.append('chain %d length %d inversion %d' % (chain, len(flops), parity))
        # clocks along the chain: a change of clock needs a lockup latch of the launching clock
        previous = None
        pending_latches = []
        for position, (what, name) in enumerate(elements):
            domain = clocks.domain(netlist.pin(name, 'CLK'))
            lines.append('  %-5s %5d  %-24s %-10s %s' % (what, position, base(netlist.master(name)), domain, name))
            if what == 'latch':
                pending_latches.append((name, domain))
                continue
            if previous is not None:
                before, before_domain = previous
                if domain != before_domain and not pending_latches:
                    notes.append('chain %d: %s (%s) follows %s (%s) with no lockup latch'
                                 % (chain, name, domain, before, before_domain))
                for latch, latch_domain in pending_latches:
                    if domain == before_domain:
                        notes.append('chain %d: lockup latch %s between two flops of %s' % (chain, latch, domain))
                    elif latch_domain != before_domain:
                        notes.append('chain %d: lockup latch %s is clocked by %s, not by the launching clock %s'
                                     % (chain, latch, latch_domain, before_domain))
                    if not base(netlist.master(latch)).startswith('DLL'):
                        notes.append('chain %d: lockup latch %s (%s) is not transparent while the clock is low'
                                     % (chain, latch, netlist.master(latch)))
            elif pending_latches:
                notes.append('chain %d: lockup latch before the first flop' % chain)
            pending_latches = []
            previous = (name, domain)
            if not netlist.from_port(netlist.pin(name, 'SE'), 'scan_en'):
                notes.append('chain %d: scan flop %s takes SE from %s, not from scan_en'
                             % (chain, name, netlist.pin(name, 'SE')))
        if pending_latches:
            notes.append('chain %d: lockup latch after the last flop' % chain)
        # the last flop must not be the first stage of a synchroniser
        if flops:
            tail = flops[-1]
            source = netlist.source(netlist.pin(tail, 'D'))
            if source and source[0] != 'port' and kind(netlist.master(source[0])) in ('scan_flop', 'flop'):
                launch = clocks.domain(netlist.pin(source[0], 'CLK'))
                own = clocks.domain(netlist.pin(tail, 'CLK'))
                if launch != own:
                    notes.append('chain %d ends on %s, the first stage of a synchroniser from %s to %s'
                                 % (chain, tail, launch, own))

    # every scan flop on exactly one chain
    all_scan = [name for name, (master, _) in netlist.instances.items() if kind(master) == 'scan_flop']
    missing = [name for name in all_scan if name not in on_chains]
    if missing and not errors:
        errors.append('%d scan flops are on no chain, first %s' % (len(missing), missing[0]))
    domains = defaultdict(int)
    for name in all_scan:
        domains[clocks.domain(netlist.pin(name, 'CLK'))] += 1
    print('TRACE %d scan flops by clock: %s' % (len(all_scan), ', '.join(
        '%s %d' % (domain, count) for domain, count in sorted(domains.items(), key=str))))
    for domain in domains:
        if domain not in ('clk', 'hclk'):
            notes.append('%d scan flops are clocked from %s, not from clk or hclk' % (domains[domain], domain))
    # every clock gate on a scan flop's clock must pass the clock while scan_en is high
    for gate in sorted(clocks.gates):
        enable = netlist.pin(gate, 'SE')
        if enable is None or not netlist.from_port(enable, 'scan_en'):
            notes.append('clock gate %s takes SE from %s, not from scan_en, so it may stop the clock in shift'
                         % (gate, enable))
    print('TRACE %d clock gates on scan flop clocks, all with SE from scan_en unless noted' % len(clocks.gates))

    with open('%s/chains.txt' % out_dir, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for note in notes:
        print('NOTE %s' % note)
    if errors:
        for error in errors:
            print('ERROR %s' % error)
        return 1
    write_testbench(netlist, traced, chains, '%s/scan_shift_tb.sv' % out_dir)
    return 0


def write_testbench(netlist, traced, chains, path):
    longest = max(length for length, _ in traced.values())
    # enough edges that every chain compares more bits than the longest chain holds
    edges = 2 * longest + 64
    held = {'scan_en': 1, 'rst_n': 1, 'hresetn': 1}
    declarations = []
    connections = []
    for direction, msb, lsb, name in netlist.ports:
        width = '' if msb is None else '[%d:%d] ' % (msb, lsb)
        if name in ('clk', 'hclk'):
            declarations.append('  wire %s%s = tester_clk;' % (width, name))
        elif direction == 'input':
            value = held.get(name, 0)
            declarations.append("  logic %s%s = '%d;" % (width, name, value) if value == 0 else
                                "  logic %s%s = 1'b1;" % (width, name))
        else:
            declarations.append('  wire %s%s;' % (width, name))
        connections.append('    .%s(%s)' % (name, name))
    lengths = '\n'.join('    length[%d] = %d; inversion[%d] = %d;' % (k, traced[k][0], k, traced[k][1])
                        for k in range(chains))
    text = TEMPLATE.format(chains=chains, edges=edges, declarations='\n'.join(declarations),
                           top=netlist.top, connections=',\n'.join(connections), lengths=lengths)
    with open(path, 'w') as handle:
        handle.write(text)


TEMPLATE = r'''// generated by scripts/scan_shift_trace.py from the netlist's own chains; do not edit
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int EDGES = {edges};

  // the tester clock, 100 MHz, on both clock ports in phase; rising edge c at 10c ns
  logic tester_clk = 1'b0;

  // shift mode: scan_en high, both resets inactive, every other input low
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

  // one xorshift generator per chain, each from its own seed, so that chains that swap show
  function automatic bit [31:0] xorshift(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;
{lengths}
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

  // the bit for edge c is driven in the low phase before it, and scan_out is sampled 1 ns before
  // edge c, when it shows the chain after edge c - 1: the bit that entered at edge c - length,
  // inverted by the chain's inversion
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
        if (c - length[k] >= 1) begin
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
