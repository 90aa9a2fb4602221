#!/usr/bin/env python3
"""Reset assertion entries of a sign-off configuration, from the crossings check's report.

Usage: reset_crossings.py CONFIG.toml build/.../crossings/crossings.tsv
The entry with scheme other from both reset ports is replaced by named entries. The
registers without reset and the bitwise-reset buses are listed here by hand from the RTL."""
import sys,re
toml,tsv=sys.argv[1],sys.argv[2]
unreset={'u_regs.u_ahb.ahb_hrdata','u_regs.u_ahb.snapshot_clear'}
bitwise={'u_rob.u_output.port'}
regs=set(); gates=set(); stage1=set(); found_unreset=set()
for line in open(tsv):
    f=line.rstrip('\n').split('\t')
    if len(f)<6 or f[5]!='other/rst_core_n': continue
    n=f[3]
    if n.endswith('.ENA'): gates.add(re.sub(r'u_icg\w*\.ENA$','u_icg*',n)); continue
    if n.endswith('_reset_sync.stage1'): stage1.add(n); continue
    base=re.sub(r'(\[\d+\])+$','',n)
    if base in unreset: found_unreset.add(base); continue
    regs.add(n if base in bitwise else base)
def arr(names):
    out=[]; line=''
    for n in sorted(names):
        item=f'"{n}", '
        if len(line)+len(item)>96: out.append(line.rstrip()); line=''
        line+=item
    out.append(line.rstrip().rstrip(','))
    return '[' + '\n      '.join(out) + ']'
entries=f'''# Reset assertion
# Each register that a reset's assertion reaches is named, so that a register without a
# reset behind an assertion fails the check until it has an entry of its own. The list is
# the registers of the crossing report that reset (signoff/reset_crossings.py), checked
# against the RTL.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
to = {arr(regs)}
reason = "asserted asynchronously through the synchronizers' clear to registers that reset synchronously; a capture that the assertion disturbs is reset again at the next edge, since the reset lasts at least ten core and four AHB edges, and the release comes from the synchronizer's second stage alone"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
to = {arr(stage1)}
reason = "the first stage of the synchronizer that brings each domain's reset into the other takes the assertion asynchronously by design, and its second stage resolves it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = {arr(gates)}
reason = "the units' clock gates open while the reset is asserted; the enable is latched while the clock is low, and a disturbed enable passes or holds one edge, at which each register behind the gate either resets or keeps its value, since no enable of a register without reset carries a reset term"

[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_regs.u_ahb.ahb_hrdata"]
reason = "the read data register has no reset and loads only in the data phase of a read; the fabric drives IDLE while rst_ahb_n is low, so a load that the assertion disturbs is never returned, and the next read loads it again"
'''
if 'u_regs.u_ahb.snapshot_clear' in found_unreset:
    entries+='''
[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_regs.u_ahb.snapshot_clear"]
reason = "the clear flag has no reset and loads only where a snapshot starts with no request out; while a request is out SNAPSHOT_BUSY holds its enable low, and the assertion changes SNAPSHOT_BUSY only at the next edge, while the core reads the flag only at the copy edge of a request"
'''
s=open(toml).read()
if '# Reset assertion\n' in s:
    old_start=s.index('# Reset assertion\n')
    old_end=s.index('\n[[crossing]]\nscheme = "synchroniser"',old_start)+1
else:
    old_start=s.index('[[crossing]]\nscheme = "other"\nfrom = ["rst_core_n", "rst_ahb_n"]\n')
    old_end=s.index('\n\n',old_start)+2
s=s[:old_start]+entries+'\n'+s[old_end:]
open(toml,'w').write(s)
print('regs',len(regs),'gates',len(gates),'stage1',len(stage1),'unreset',sorted(found_unreset))
