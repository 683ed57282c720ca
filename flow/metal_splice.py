# Metal-only ECO: splice of the routed nets

import os
import re
import sys

out = os.environ["OUT"]


def read_def(path):
    """Split a DEF into the lines before its NETS section, the section's
    entries by name in their order, and the lines from END NETS on"""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = []
        entries[name].append(line)
    entries = {name: "".join(text) for name, text in entries.items()}
    print(f"splice: read {path}, {len(entries)} nets", flush=True)
    return lines[:start], lines[start], entries, lines[end:]


with open(f"{out}/metal_nets.txt") as handle:
    changed = [line.split("\t")[1] for line in handle.read().splitlines() if line]
start_head, _, start_nets, start_tail = read_def(f"{out}/metal_start.def")
patched_head, _, patched_nets, patched_tail = read_def(f"{out}/metal_patched.def")
_, _, routed_nets, _ = read_def(f"{out}/metal_routed.def")
failures = []

# Check that the patch changed nothing outside the listed nets
if patched_head != start_head or patched_tail != start_tail:
    failures.append("the patched DEF differs from the start outside its NETS section")
new_nets = sorted(set(patched_nets) - set(start_nets))
lost_nets = sorted(set(start_nets) - set(patched_nets))
if lost_nets:
    failures.append(f"nets lost by the patch: {', '.join(lost_nets)}")
if not set(new_nets) <= set(changed):
    failures.append(f"new nets not listed as changed: {', '.join(sorted(set(new_nets) - set(changed)))}")
differing = sorted(name for name in start_nets if name in patched_nets and start_nets[name] != patched_nets[name])
if not set(differing) <= set(changed):
    failures.append(f"nets changed but not listed: {', '.join(sorted(set(differing) - set(changed)))}")

# Take the routed nets' entries, which hold their wiring, in place of the
# patched ones
routed = sorted(name for name, text in routed_nets.items() if "+ ROUTED" in text)
if sorted(routed) != sorted(changed):
    failures.append(f"the routing session routed {', '.join(routed)} where {', '.join(changed)} changed")
def wiring(text):
    """Layers and vias of a net entry's wiring"""
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    vias = set(re.findall(r"\) +(?!RECT\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)", text))
    return layers, vias


old_layers = set()
old_vias = set()
layers = set()
vias = set()
for name in changed:
    if name in start_nets:
        found_layers, found_vias = wiring(start_nets[name])
        old_layers |= found_layers
        old_vias |= found_vias
    if name not in routed_nets or name not in patched_nets:
        failures.append(f"changed net {name} is missing from the patched or routed DEF")
        continue
    pins = re.sub(r"\s+", " ", patched_nets[name].split("+")[0]).strip()
    routed_pins = re.sub(r"\s+", " ", routed_nets[name].split("+")[0]).strip()
    if pins != routed_pins:
        failures.append(f"changed net {name} has other pins in the routed DEF")
    found_layers, found_vias = wiring(routed_nets[name])
    layers |= found_layers
    vias |= found_vias
    patched_nets[name] = routed_nets[name]

if failures:
    sys.exit("splice: " + "\n  ".join(failures))

# Write the final DEF
with open(f"{out}/final.def", "w") as handle:
    handle.writelines(patched_head)
    handle.write(f"NETS {len(patched_nets)} ;\n")
    handle.writelines(patched_nets.values())
    handle.writelines(patched_tail)
unchanged = sum(1 for name in start_nets if name not in changed)
print(f"splice: wrote {out}/final.def: {unchanged} of {len(start_nets)} start nets and every other section byte-equal, "
      f"{len(changed)} nets spliced ({len(new_nets)} new): {', '.join(changed)}")
print(f"splice: layers of the removed wiring {', '.join(sorted(old_layers))}, vias {', '.join(sorted(old_vias))}")
print(f"splice: layers of the new wiring {', '.join(sorted(layers))}, vias {', '.join(sorted(vias))}")
