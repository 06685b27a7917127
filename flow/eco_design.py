#!/usr/bin/env python3
"""Design description of a patched source copy: the same design, with its files under the copy."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument('design', help='design description of the patched copy, as the patch left it')
parser.add_argument('--root', required=True, help='folder of the patched copy, from the project root')
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))


def moved(path):
    copy = os.path.join(arguments.root, path)
    if not os.path.exists(copy):
        sys.exit('eco_design: %s is not in the patched copy' % path)
    return copy


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design.get('inc', [])]
bench = design.get('bench')
if bench:
    for key in ('files', 'inc', 'data'):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]
if design.get('model'):
    design['model'] = moved(design['model'])

with open(arguments.out, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
