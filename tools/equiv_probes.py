#!/usr/bin/env python3
# Register probes for the equivalence job

import re
import sys

if len(sys.argv) != 8:
    sys.exit('usage: equiv_probes.py REFERENCE NETLIST LADDER PATTERN REFERENCE_OUT NETLIST_OUT TABLE')
reference, netlist, ladder, pattern, reference_out, netlist_out, table = sys.argv[1:]
select = re.compile(pattern)
reference_text = open(reference).read()
netlist_text = open(netlist).read()


def escaped(net):
    net = net.strip()
    return net + ' ' if net.startswith('\\') else net


# Collect the flops of the netlist and their Q nets
flops = {}
for match in re.finditer(r'^\s*sg13g2_s?dfrbpq_\d+\s+\\(\S+)\s+\((.*?)\);', netlist_text, re.M | re.S):
    q = re.search(r'\.Q\((.*?)\)\s*(?:,|$)', match.group(2), re.S)
    flops[match.group(1)] = escaped(q.group(1))

# Collect the registers of the reference: word registers by their Q net, cells by instance
widths = {}
for match in re.finditer(r'^\s*wire\s+(?:\[(\d+):0\]\s+)?\\(\S+) ;', reference_text, re.M):
    widths[match.group(2)] = int(match.group(1)) + 1 if match.group(1) else 1
words = set(re.findall(r'\\\$(?:adff|dff)\s+#\(.*?\)\s+\S+\s+\(.*?\.Q\(\\(\S+) \)', reference_text, re.S))
cells = {}
for match in re.finditer(r'^\s*sg13g2_dfrbpq_1\s+\\(\S+)\s+\((.*?)\);', reference_text, re.M | re.S):
    cells[match.group(1)] = escaped(re.search(r'\.Q\((.*?)\)', match.group(2), re.S).group(1))

# Pair each register kept by synthesis with its netlist flop, in the polarity the ladder gives
probes = []
paired = set()
for line in open(ladder):
    fields = line.rstrip('\n').split('\t')
    if len(fields) < 5 or fields[1] != 'kept':
        continue
    name = fields[0].replace('/', '.')
    instance = fields[2].replace('/', '.')
    paired.add(instance)
    if not select.search(name):
        continue
    if instance not in flops:
        sys.exit('equiv_probes: the netlist has no flop %s for %s' % (instance, name))
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    word, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    if word not in words:
        sys.exit('equiv_probes: no register of the reference drives %s' % word)
    golden = '\\%s ' % word if widths[word] == 1 else '\\%s [%d]' % (word, bit)
    if fields[4] == 'inverted':
        golden = '~' + golden
    elif fields[4] != 'same':
        sys.exit('equiv_probes: %s has polarity %s' % (name, fields[4]))
    probes.append((name, golden, flops[instance]))

# Pair the instantiated flops, such as the synchronizer cells, by instance name
for instance in sorted(set(flops) - paired):
    if instance not in cells:
        sys.exit('equiv_probes: flop %s is neither in the ladder nor in the reference' % instance)
    if select.search(instance):
        probes.append((instance, cells[instance], flops[instance]))

if not probes:
    sys.exit('equiv_probes: no register matches %r' % pattern)


# Add one output for each register to the top of a design
def add_probes(text, column, out):
    head = re.search(r'module\s+channel_estimator\s*\((.*?)\);', text, re.S)
    names = ', '.join('probe_%d' % index for index in range(len(probes)))
    text = text[:head.end(1)] + ', ' + names + text[head.end(1):]
    lines = ''.join('  output probe_%d;\n  assign probe_%d = %s;\n' % (index, index, probe[column])
                    for index, probe in enumerate(probes))
    end = text.rindex('endmodule')
    with open(out, 'w') as handle:
        handle.write(text[:end] + lines + text[end:])


add_probes(reference_text, 1, reference_out)
add_probes(netlist_text, 2, netlist_out)
with open(table, 'w') as handle:
    for index, probe in enumerate(probes):
        handle.write('probe_%d\t%s\n' % (index, probe[0]))
inverted = sum(1 for probe in probes if probe[1].startswith('~'))
print('equiv_probes: %d registers probed, %d of them stored inverted' % (len(probes), inverted))
