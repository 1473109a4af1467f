#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: testbench vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import filecmp
import os
import random
import sys
import tempfile
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sccc_model as model

COMMAND = 'python3 model/gen_cases.py'
MODERATE = 2.5
LOW = 1.3
HIGH = 6.0
AMPLITUDE = 32
SATURATED = 127
ALTERNATE_TABLE = (4, 3, 3, 2, 2, 1, 1, 0)
ALTERNATE_SCALE = 10

# With the default, alternate and scale-16 sets, entries of 12 to 15 and
# scale 7 give every table and scale bit both values.
THIRD_TABLE = (12, 13, 13, 14, 14, 14, 15, 15)
THIRD_SCALE = 7

# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------


def burst(tag, seed, ebn0, phase_start=0.0, phase_end=None,
          amplitude=AMPLITUDE, info=None, table=model.DEFAULT_TABLE,
          scale=model.DEFAULT_SCALE, note=''):
    if phase_end is None:
        phase_end = phase_start
    return {'tag': tag, 'seed': seed, 'ebn0': ebn0, 'amplitude': amplitude,
            'phase_start': phase_start, 'phase_end': phase_end, 'info': info,
            'table': tuple(table), 'scale': scale, 'note': note}


def random_phases(seed, count, limit):
    rng = random.Random(seed)
    return [round(rng.uniform(-limit, limit), 1) for _ in range(count)]


def case_list():
    cases = []

    phases = random_phases(1000, 3, 30.0)
    cases.append(('basic', 'Three bursts at moderate SNR with the default '
                  'configuration and random phases within +/-30 degrees.',
                  [burst(0x0100 + n, 1001 + n, MODERATE, phases[n])
                   for n in range(3)]))

    cases.append(('twice', 'Burst X at low SNR, burst Y at high SNR, then X '
                  'again under another tag. Both copies of X must give the '
                  'same decisions.',
                  [burst(0x0200, 2001, LOW, 10.0, note='X'),
                   burst(0x0201, 2002, HIGH, -20.0, note='Y'),
                   burst(0x0202, 2001, LOW, 10.0, note='X again')]))

    cases.append(('saturated', 'All-zero and all-one information, noiseless, '
                  'amplitude 127, so the inner extrinsics saturate and the '
                  'outer a-priori clip holds the compare bound. The third '
                  'burst is turned by 45 degrees, so that I and Q are large '
                  'together and the channel LLR reaches its clip.',
                  [burst(0x0300, 3001, None, amplitude=SATURATED,
                         info=[0] * model.INFO_BITS, note='all zero'),
                   burst(0x0301, 3002, None, amplitude=SATURATED,
                         info=[1] * model.INFO_BITS, note='all one'),
                   burst(0x0302, 3003, MODERATE, 45.0, amplitude=SATURATED,
                         note='channel LLR clip')]))

    phases = random_phases(4000, 6, 30.0)
    cases.append(('workload', 'Six bursts back to back at moderate SNR with '
                  'the default configuration, for throughput and power.',
                  [burst(0x0400 + n, 4001 + n, MODERATE, phases[n])
                   for n in range(6)]))

    cases.append(('config', 'Bursts near the threshold, so that the '
                  'configuration changes the decisions. Each burst line '
                  'gives the set it must be decoded with. Burst 5 repeats '
                  'the samples of burst 1 under the alternate set, so a '
                  'burst that meets a commit can be checked against either '
                  'whole set. Burst 6 runs under a third set, and across '
                  'the case every table and scale bit takes both values.',
                  [burst(0x0500, 5001, 1.6, 5.0),
                   burst(0x0501, 5002, 1.6, -5.0),
                   burst(0x0502, 5003, 1.6, 5.0, table=ALTERNATE_TABLE,
                         scale=ALTERNATE_SCALE),
                   burst(0x0503, 5004, 1.6, -5.0, table=ALTERNATE_TABLE,
                         scale=ALTERNATE_SCALE),
                   burst(0x0504, 5005, 1.6, 0.0, scale=16),
                   burst(0x0505, 5002, 1.6, -5.0, table=ALTERNATE_TABLE,
                         scale=ALTERNATE_SCALE, note='burst 1 again'),
                   burst(0x0506, 5007, 1.6, 0.0, table=THIRD_TABLE,
                         scale=THIRD_SCALE, note='third set')]))

    cases.append(('noisy', 'Three bursts at low SNR that leave bit errors, '
                  'so the comparison covers undecided soft values.',
                  [burst(0x0600 + n, 6001 + n, LOW, 0.0) for n in range(3)]))

    cases.append(('phase', 'Three bursts with residual phases of 25 to 40 '
                  'degrees, the last one drifting across the burst, so the '
                  'segment weights move.',
                  [burst(0x0700, 7001, MODERATE, 25.0),
                   burst(0x0701, 7002, MODERATE, -40.0),
                   burst(0x0702, 7003, MODERATE, 25.0, 40.0)]))
    return cases


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

def clipped_llrs(samples, phase_words):
    """Channel LLRs of one inner pass beyond the clip, above and below."""
    counts = [0, 0]
    for j, (sample_i, sample_q) in enumerate(samples):
        weights = model.unpack_phase_word(phase_words[j // model.SUBWINDOW])[0]
        y = model.projections(*model.derotate(sample_i, sample_q, j))
        zero = max(y[h] - weights[h] for h in range(4))
        one = max(-y[h] - weights[h] for h in range(4))
        halved = (zero - one) >> 1
        if halved > model.LLR_LIMIT:
            counts[0] += 1
        elif halved < -model.LLR_LIMIT:
            counts[1] += 1
    return counts


def build_burst(spec):
    info, samples = model.transmit(spec['seed'], spec['amplitude'],
                                   spec['ebn0'], spec['phase_start'],
                                   spec['phase_end'], spec['info'])
    config = model.Config(spec['table'], spec['scale'])
    monitor = model.BoundMonitor()
    clipped = [0, 0]

    # The phase word of an inner pass holds the weights that the pass used
    def count_clips(iteration, kind, state):
        if kind == 'inner':
            counts = clipped_llrs(samples, state['phase'])
            clipped[0] += counts[0]
            clipped[1] += counts[1]

    state = model.run_burst(samples, config, monitor, observer=count_clips)
    decisions = state['decisions']
    errors = sum(1 for sent, got in zip(info, decisions) if sent != got)
    weights = [model.unpack_phase_word(word)[0] for word in state['phase']]
    mean_weights = [sum(w[h] for w in weights) / len(weights)
                    for h in range(4)]
    return {'spec': spec, 'info': info, 'samples': samples,
            'decisions': decisions, 'errors': errors, 'monitor': monitor,
            'mean_weights': mean_weights, 'clipped': clipped}


def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        handle.write(model.hex_lines(values, digits))


def write_case(directory, name, results):
    symbols = []
    decisions = []
    lines = []
    for result in results:
        spec = result['spec']
        symbols += model.pack_symbols(result['samples'])
        decisions += model.pack_decisions(result['decisions'])
        lines.append(model.pack_burst_line(spec['tag'], spec['table'],
                                           spec['scale']))
    write_lines(os.path.join(directory, name + '.sym.hex'), symbols, 32)
    write_lines(os.path.join(directory, name + '.dec.hex'), decisions, 8)
    write_lines(os.path.join(directory, name + '.burst.hex'), lines, 16)


def unclipped_bound(result, exact):
    monitor = model.BoundMonitor(stop=False, exact=exact)
    spec = result['spec']
    config = model.Config(spec['table'], spec['scale'], clip=False)
    decisions = model.decode_burst(result['samples'], config, monitor)
    errors = sum(1 for sent, got in zip(result['info'], decisions)
                 if sent != got)
    return monitor, errors


def other_config_differences(result):
    spec = result['spec']
    if spec['table'] == model.DEFAULT_TABLE and \
            spec['scale'] == model.DEFAULT_SCALE:
        config = model.Config(ALTERNATE_TABLE, ALTERNATE_SCALE)
    else:
        config = model.Config()
    decisions = model.decode_burst(result['samples'], config)
    return sum(1 for a, b in zip(result['decisions'], decisions) if a != b)


# ----------------------------------------------------------------------------
# README
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, 79)


def table_text(header, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width)
                             for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def phase_text(spec):
    if spec['phase_start'] == spec['phase_end']:
        return '%g' % spec['phase_start']
    return '%g to %g' % (spec['phase_start'], spec['phase_end'])


def readme_text(cases, extras):
    out = []
    title = 'Test cases of the decoder'
    out += [title, '=' * len(title), '']
    out.append(paragraph(
        'Every file in this folder was written by the reference model with '
        'the command ``%s``, run from the top of the repository. The '
        'generator is deterministic. Each burst draws its information bits '
        'and then its noise from ``random.Random(seed)`` with the seed given '
        'below, so ``%s --check`` rebuilds the files and compares them with '
        'the committed ones.' % (COMMAND, COMMAND)))
    out.append('')

    out += ['1. Files', '--------', '']
    out.append(paragraph('Each case consists of three files for '
                         '``$readmemh``, in lowercase hex without comments.'))
    out.append('')
    out.append(table_text(
        ['File', 'Line', 'Content'],
        [['<case>.sym.hex', '32 digits', 'symbol beat (``s_axis_tdata``)'],
         ['<case>.dec.hex', '8 digits', 'decision beat (``m_axis_tdata``)'],
         ['<case>.burst.hex', '16 digits', 'burst tag and configuration']]))
    out.append('')
    out.append(paragraph(
        'A burst takes 256 symbol lines and 32 decision lines, and bursts '
        'follow each other in the order of the burst file. A burst line '
        'holds the tag in bits 15:0, the correction table in bits 47:16 '
        '(entry n in bits 4n+19 to 4n+16), the extrinsic scale in bits 52:48 '
        'and zero above. The burst must be decoded with that table and '
        'scale.'))
    out.append('')
    out.append('')

    out += ['2. Channel', '----------', '']
    out.append(paragraph(
        'The transmitter follows the specification (section 2). Each symbol '
        'is scaled by the amplitude, rotated by the residual phase, which '
        'may drift linearly across the burst, and given Gaussian noise of '
        'standard deviation sigma in I and in Q. Samples are rounded to the '
        'nearest integer (halves upward) and saturated to -128 and 127. '
        'Eb/N0 counts two symbols per information bit, so '
        'sigma = amplitude / sqrt(Eb/N0). A noiseless burst shows no Eb/N0.'))
    out.append('')

    out += ['3. Cases', '--------', '']
    out.append(paragraph('The bursts of every case are listed below with '
                         'their bit errors against the transmitted '
                         'information after eight iterations.'))
    out.append('')
    rows = []
    for name, description, results in cases:
        for index, result in enumerate(results):
            spec = result['spec']
            config = 'default'
            if spec['table'] != model.DEFAULT_TABLE or \
                    spec['scale'] != model.DEFAULT_SCALE:
                config = '%s / %d' % (','.join(map(str, spec['table'])),
                                      spec['scale'])
            ebn0 = '--' if spec['ebn0'] is None else '%.1f' % spec['ebn0']
            rows.append([name, index, '%04x' % spec['tag'], spec['seed'],
                         ebn0, spec['amplitude'], phase_text(spec), config,
                         result['errors'], spec['note']])
    out.append(table_text(['Case', 'Burst', 'Tag', 'Seed', 'Eb/N0 (dB)',
                           'Amplitude', 'Phase (deg)', 'Table / scale',
                           'Bit errors', 'Note'], rows))
    out.append('')
    out.append('The cases serve the following purposes.')
    out.append('')
    for name, description, results in cases:
        out.append(textwrap.fill('- ``%s``: %s' % (name, description), 79,
                                 subsequent_indent='  '))
    out.append('')

    out += ['4. Compare bound', '----------------', '']
    out.append(paragraph(
        'The model checks every modular compare and every re-referenced '
        'metric against the 10-bit range and stops on a violation. The '
        'table below gives the largest candidate difference and metric '
        'spread of each ``saturated`` burst as decoded (clip), with the '
        'outer a-priori clip switched off (no clip), where the model '
        'records instead of stopping, and with the clip off and an exact '
        'compare of unlimited width (exact). Without the clip the 10-bit '
        'compare takes wrong selects and the decisions fail.'))
    out.append('')
    rows = []
    for index, (clipped, unclipped, errors, exact) in \
            enumerate(extras['bound']):
        rows.append([index,
                     '%d / %d' % (clipped.worst_candidate,
                                  clipped.worst_spread),
                     '%d / %d' % (unclipped.worst_candidate,
                                  unclipped.worst_spread),
                     '%d / %d' % (exact.worst_candidate, exact.worst_spread),
                     unclipped.violations, errors])
    out.append(table_text(['Burst', 'Clip', 'No clip', 'Exact',
                           'Violations, no clip', 'Bit errors, no clip'],
                          rows))
    out.append('')
    first = extras['bound'][0][1].first_violation
    out.append(paragraph('Each figure is the candidate difference and then '
                         'the spread. The first violation of burst 0 '
                         'without the clip is a %s.' % first))
    out.append('')

    out.append(paragraph(
        'Over all bursts of all cases, as decoded, the largest figures of '
        'each engine stay within the bounds that the specification derives '
        '(section 3.4).'))
    out.append('')
    rows = []
    bounds = {'inner': (396, 269), 'outer': (510, 350)}
    for engine in ('inner', 'outer'):
        candidate = max(result['monitor'].by_engine[engine][0]
                        for _, _, results in cases for result in results)
        spread = max(result['monitor'].by_engine[engine][1]
                     for _, _, results in cases for result in results)
        rows.append([engine, candidate, bounds[engine][0], spread,
                     bounds[engine][1]])
    out.append(table_text(['Engine', 'Candidate', 'Bound', 'Spread',
                           'Bound'], rows))
    out.append('')
    out += ['5. Channel LLR clip', '-------------------', '']
    out.append(paragraph(
        'The channel LLR is saturated to +/-%d (specification, section '
        '4.3). The table below counts the channel LLRs of each '
        '``saturated`` burst whose halved difference lies beyond that '
        'limit, over its eight inner passes of 2,048 symbols each. Along '
        'one axis the halved difference stays within the limit, and at '
        'amplitude 127 and 45 degrees it reaches at most 107 in magnitude '
        'without noise, so the third burst reaches the clip through its '
        'noise.'
        % model.LLR_LIMIT))
    out.append('')
    rows = [[index, result['clipped'][0], result['clipped'][1]]
            for index, result in enumerate(extras['clip'])]
    out.append(table_text(['Burst', 'Above +127', 'Below -127'], rows))
    out.append('')
    out += ['6. Sensitivity', '--------------', '']
    out.append(paragraph(
        'A ``config`` burst decoded with the wrong set gives different '
        'decisions, so the comparison shows which set the decoder used. '
        'The default bursts were decoded with table %s and scale %d for '
        'this count, the others with the default set.'
        % (','.join(map(str, ALTERNATE_TABLE)), ALTERNATE_SCALE)))
    out.append('')
    rows = [[index, count] for index, count in enumerate(extras['config'])]
    out.append(table_text(['Burst', 'Decisions that differ'], rows))
    out.append('')
    out.append(paragraph(
        'The segment weights of the ``phase`` bursts after the last inner '
        'pass are given below as the mean of ``m`` over the 128 segments. '
        'A small mean marks the favoured hypothesis.'))
    out.append('')
    rows = []
    for index, result in enumerate(extras['phase']):
        rows.append([index, phase_text(result['spec'])]
                    + ['%.1f' % value for value in result['mean_weights']])
    out.append(table_text(['Burst', 'Phase (deg)', 'm0 (-33.75)',
                           'm1 (-11.25)', 'm2 (11.25)', 'm3 (33.75)'], rows))
    return '\n'.join(out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(directory, verbose):
    os.makedirs(directory, exist_ok=True)
    cases = []
    for name, description, specs in case_list():
        results = [build_burst(spec) for spec in specs]
        write_case(directory, name, results)
        cases.append((name, description, results))
        if verbose:
            print('%-10s bit errors %s' % (
                name, ' '.join(str(r['errors']) for r in results)))

    results = dict((name, results) for name, _, results in cases)
    extras = {'bound': [], 'config': [], 'phase': results['phase'],
              'clip': results['saturated']}
    for result in results['saturated']:
        unclipped, errors = unclipped_bound(result, False)
        exact, _ = unclipped_bound(result, True)
        extras['bound'].append((result['monitor'], unclipped, errors, exact))
        if verbose:
            print('saturated  candidate %d with clip, %d without'
                  % (result['monitor'].worst_candidate,
                     unclipped.worst_candidate))
    for result in results['config']:
        extras['config'].append(other_config_differences(result))

    with open(os.path.join(directory, 'README.rst'), 'w') as handle:
        handle.write(readme_text(cases, extras) + '\n')


def main():
    parser = argparse.ArgumentParser(description='write the test cases')
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--check', action='store_true',
                        help='regenerate elsewhere and compare with --out')
    args = parser.parse_args()

    if not args.check:
        generate(args.out, True)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, False)
        names = sorted(os.listdir(scratch))
        match, mismatch, missing = filecmp.cmpfiles(scratch, args.out, names,
                                                    shallow=False)
        for name in mismatch + missing:
            print('differs: %s' % os.path.join(args.out, name))
        print('%d files match, %d differ' % (len(match),
                                             len(mismatch) + len(missing)))
        return 1 if mismatch or missing else 0


if __name__ == '__main__':
    sys.exit(main())
