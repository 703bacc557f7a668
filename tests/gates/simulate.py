# ============================================================================
# simulate.py
# Simulator runs with a time limit and a kept log
# ============================================================================

import os
import shlex
import subprocess
import time


def run(command, top, sources, plusargs, folder, name, timeout):
    """Run one simulation and return its log text. Any failure to run raises."""
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, name + '.f')
    with open(file_list, 'w') as handle:
        handle.write('\n'.join(os.path.abspath(source) for source in sources) + '\n')
    for source in sources:
        if not os.path.isfile(source):
            raise RuntimeError('missing source %s' % source)

    words = shlex.split(command.format(top=top, files=file_list, plusargs=' '.join(plusargs)))
    log = os.path.join(folder, name + '.log')
    started = time.time()
    with open(log, 'w') as handle:
        handle.write('# %s\n' % ' '.join(shlex.quote(word) for word in words))
        handle.flush()
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError('%s: no end after %d s, see %s' % (name, timeout, log))
        except FileNotFoundError:
            raise RuntimeError('%s: simulator %s not found' % (name, words[0]))
    seconds = time.time() - started
    text = open(log).read()
    if status != 0:
        tail = '\n'.join(text.splitlines()[-15:])
        raise RuntimeError('%s: simulator exit status %d after %.0f s, see %s\n%s' % (name, status, seconds, log, tail))
    return text, seconds
