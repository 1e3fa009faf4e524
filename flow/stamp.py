#!/usr/bin/env python3
"""Content stamps for the flow's stages.

usage: stamp.py [--root NAME=DIR ...] --out OUT [--file PATH ...] [--meta PATH ...] [--var KEY=VALUE ...]

Writes OUT (a small JSON manifest of the inputs and their SHA-256) only when it differs from
what OUT already holds, so OUT's date moves only when the content of an input changes. A stage
depends on its stamp, and a stamp lists the previous stage's stamp among its files, so a change
anywhere upstream reaches every later stage while fresh checkout dates do not.
--file hashes the content; --meta hashes name, size and date (for large read-only kit files).
Files are named relative to the first --root that holds them (NAME/relative path), so a checkout
or build folder that moves does not change the stamp.
"""
import hashlib, json, os, sys

def main(argv):
    mode = None
    files, metas, vars_, roots, outs = [], [], [], [], []
    for a in argv[1:]:
        if a in ("--file", "--meta", "--var", "--root", "--out"):
            mode = a
            continue
        if mode is None:
            sys.exit("stamp.py: arguments must follow --root, --out, --file, --meta or --var")
        {"--file": files, "--meta": metas, "--var": vars_, "--root": roots, "--out": outs}[mode].append(a)
        if mode == "--out":
            mode = None
    if len(outs) != 1:
        sys.exit("stamp.py: give one --out")
    out = outs[0]
    roots = [(r.partition("=")[0], os.path.realpath(r.partition("=")[2])) for r in roots]

    def name(f):
        real = os.path.realpath(f)
        for label, d in roots:
            if real == d or real.startswith(d + os.sep):
                return label + "/" + os.path.relpath(real, d)
        return real
    entries = {}
    for f in files:
        if not os.path.isfile(f):
            sys.exit(f"stamp.py: input {f} does not exist")
        h = hashlib.sha256()
        with open(f, "rb") as fh:
            for chunk in iter(lambda: fh.read(1 << 20), b""):
                h.update(chunk)
        entries["file:" + name(f)] = h.hexdigest()
    for f in metas:
        st = os.stat(f)
        entries["meta:" + f] = f"{st.st_size}:{int(st.st_mtime)}"
    for v in vars_:
        k, _, val = v.partition("=")
        entries["var:" + k] = val
    digest = hashlib.sha256(json.dumps(entries, sort_keys=True).encode()).hexdigest()
    text = json.dumps({"hash": digest, "inputs": entries}, indent=1, sort_keys=True) + "\n"
    old = open(out).read() if os.path.exists(out) else None
    if old != text:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out + ".tmp", "w") as fh:
            fh.write(text)
        os.replace(out + ".tmp", out)
        print(f"stamp: {out} changed")

if __name__ == "__main__":
    main(sys.argv)
