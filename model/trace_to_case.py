import re, sys
kind, log, out, title = sys.argv[1:5]
addr = {'0': 0x00000000, '1': 0x00001010, '2': 0x00000040, 'line_t_0': 0x00000000, 'line_t_1': 0x00001010}
rules = []
on = False
for line in open(log):
    if 'error trace' in line:
        on = True
    m = re.match(r'Rule "([^"]+)"(.*) fired\.', line.strip())
    if on and m:
        params = dict(re.findall(r'(\w+): (\w+)', m.group(2)))
        rules.append((m.group(1), params))
# In the line run each drain reads lines of other sets, which stand for stores of the interval to
# other sets of bank 0 (sets 2 to 5) and bank 1 (sets 1 and 2).
other = [0x00000080, 0x000000c0, 0x00000100, 0x00000140, 0x00000050, 0x00000090]
rows = []
pending = None
filled = False
for n, (name, p) in enumerate(rules):
    if kind in ('messages', 'lines'):
        if kind == 'lines' and name == 'accept request' and not filled:
            for a in other:
                rows.append(('store', a, 0x01010101, 15, False))
            filled = True
        if kind == 'lines' and name == 'accept request' and pending[4]:
            filled = False
        if name == 'core presents a store':
            pending = ('store', addr[p['line']], int(p['value']), 1, p['close'] == 'true')
        elif name == 'core presents a load':
            pending = ('load', addr[p['line']], 0, 0, p['close'] == 'true')
        elif name == 'accept request':
            rows.append(pending)
        elif name == 'checker sends a verdict':
            rows.append(('verdict', 'pass' if p['pass'] == 'true' else 'fail'))
            if kind == 'lines' and p['pass'] == 'false':
                filled = False
        elif name == 'stale verdict arrives':
            rows.append(('verdict', 'pass'))
        elif name == 'write response':
            rows.append(('bresp',))
    else:
        cycle = n
        if name == 'store':
            lane = int(p['lane'])
            rows.append((cycle, 'store', addr[p['line']], int(p['value']) << (8 * lane), 1 << lane, p['close'] == 'true'))
        elif name == 'load':
            rows.append((cycle, 'load', addr[p['line']], 0, 0, p['close'] == 'true'))
        elif name == 'idle cycle' and p['close'] == 'true':
            rows.append((cycle, 'load', 0x20, 0, 0, True))
        elif name == 'drain command':
            rows.append((cycle, 'verdict', 'pass'))
        elif name == 'clear command':
            rows.append((cycle, 'bresp'))
with open(out, 'w') as f:
    f.write('# %s\n' % title)
    f.write('# converted from the counterexample trace of the %s\n' % {'messages': 'message model', 'lines': 'message model, line run', 'pipeline': 'pipeline model'}[kind])
    for i, r in enumerate(rows):
        if kind != 'pipeline':
            at, r = i, r
        else:
            at, r = r[0], r[1:]
        if r[0] in ('store', 'load'):
            op, a, d, s, c = r
            if op == 'store':
                f.write('%-3d store addr=0x%08x data=0x%08x strb=%s close=%d\n' % (at, a, d, format(s, '04b'), c))
            else:
                f.write('%-3d load  addr=0x%08x close=%d\n' % (at, a, c))
        elif r[0] == 'verdict':
            f.write('%-3d verdict %s\n' % (at, r[1]))
        else:
            f.write('%-3d bresp\n' % at)
