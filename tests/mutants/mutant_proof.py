import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Hand mutants of the patched RTL against the patched RTL, by Yosys's equiv passes on the flat
# design. The macros and the kit clock gate are empty blackboxes whose pins become ports, so both
# sides see the same macro outputs and their inputs are compared. A mutant that the bench cannot
# kill must be proven equivalent, and blank_live, which the run blank kills, must stay unproven
# under the same blacklist, so that the proof is seen to fail.
MUTANTS = {
    'blank_q_every_cycle': (True, ['u_slot_chain.blank_q', 'u_slot_chain.zero_entry']),
    'blank_decode_bits': (True, []),
    'all_decodes_bits': (True, []),
    'blank_live': (False, ['u_slot_chain.blank_q', 'u_slot_chain.zero_entry']),
}
TIMEOUT = 900

here = Path(__file__).resolve().parent
copy = Path(sys.argv[1])
work = Path(sys.argv[2])
design = json.loads((copy / 'design.json').read_text())
top = design['top']
stubs = here / 'macro_stubs.sv'


def sources(rtl):
    return ' '.join(str(rtl / Path(name).name) for name in design['files']) + f' {stubs}'


def read(rtl, side):
    # async2sync treats the reset synchronizer's flops alike on both sides
    return '\n'.join([
        f'read_slang --empty-blackboxes --top {top} {sources(rtl)}',
        'proc',
        'memory',
        'async2sync',
        'expose -evert t:fakeram7_* t:ICGx2_ASAP7_75t_L',
        'opt_clean',
        f'rename {top} {side}',
        f'design -stash {side}',
    ])


def prove(name):
    expect_equal, blacklist = MUTANTS[name]
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(copy / 'rtl', folder / 'rtl')
    patch = here / f'{name}.patch'
    with open(patch) as stream:
        applied = subprocess.run(['patch', '-p1', '--no-backup-if-mismatch', '-d', str(folder)],
                                 stdin=stream, capture_output=True, text=True)
    if applied.returncode:
        return name, False, f'patch failed: {applied.stdout}{applied.stderr}'

    options = ''
    if blacklist:
        (folder / 'blacklist.txt').write_text('\n'.join(blacklist) + '\n')
        options = f'-blacklist {folder / "blacklist.txt"}'
    script = '\n'.join([
        read(copy / 'rtl', 'gold'),
        read(folder / 'rtl', 'gate'),
        'design -copy-from gold -as gold gold',
        'design -copy-from gate -as gate gate',
        f'equiv_make {options} gold gate equiv',
        'hierarchy -top equiv',
        'opt_clean',
        'equiv_simple -seq 2',
        'equiv_induct -seq 2',
        'equiv_status',
    ]) + '\n'
    (folder / 'proof.ys').write_text(script)
    log = folder / 'proof.log'
    try:
        with open(log, 'w') as stream:
            run = subprocess.run(['yosys', '-s', str(folder / 'proof.ys')], stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, False, f'no result in {TIMEOUT} s'
    text = log.read_text()
    counts = re.search(r'Of those cells (\d+) are proven and (\d+) are unproven', text)
    if run.returncode or not counts:
        return name, False, f'yosys ended without a status (exit {run.returncode}, {log})'

    proven, unproven = int(counts.group(1)), int(counts.group(2))
    equal = unproven == 0 and 'Equivalence successfully proven!' in text
    summary = f'{proven} proven, {unproven} unproven'
    if not equal:
        points = re.findall(r'Unproven \$equiv \S+: (\S+) (\S+)', text)
        summary += ' (' + ', '.join(gold for gold, gate in points[:4]) + ')'
    if equal != expect_equal:
        return name, False, summary + ', against ' + ('equivalent' if expect_equal else 'not equivalent')
    return name, True, summary


work.mkdir(parents=True, exist_ok=True)
with ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(prove, sorted(MUTANTS)))

failed = 0
for name, passed, summary in results:
    expected = 'equivalent' if MUTANTS[name][0] else 'not equivalent'
    print(f'{"PASS" if passed else "FAIL"} {name}: {expected} expected, {summary}')
    failed += not passed
print(f'mutant proof: {len(results) - failed} of {len(results)} as expected')
sys.exit(1 if failed else 0)
