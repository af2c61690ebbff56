#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import sys
import tempfile


def listing(root, folder):
    base = os.path.join(root, folder)
    if not os.path.isdir(base):
        raise FileNotFoundError(f"{base} is missing")
    files = []
    for path, _, names in os.walk(base):
        for name in names:
            files.append(os.path.relpath(os.path.join(path, name), root))
    return set(files)


def compare(reference, revision, folders):
    problems = []
    total = 0
    for folder in folders:
        try:
            expected = listing(reference, folder)
            found = listing(revision, folder)
        except FileNotFoundError as error:
            problems.append(str(error))
            continue
        for name in sorted(expected - found):
            problems.append(f"missing in the revision: {name}")
        for name in sorted(found - expected):
            problems.append(f"only in the revision: {name}")
        for name in sorted(expected & found):
            total += 1
            if not filecmp.cmp(os.path.join(reference, name), os.path.join(revision, name), shallow=False):
                problems.append(f"differs: {name}")
    if total == 0 and not problems:
        problems.append("no file compared")
    return total, problems


def report(reference, revision, folders):
    total, problems = compare(reference, revision, folders)
    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"bench compare: {verdict} ({total} files in {', '.join(folders)}, {revision} against {reference})")
    return not problems


def selftest(reference, revision, folders):
    if not report(reference, revision, folders):
        print("bench compare selftest: FAIL (the revision as built does not pass)")
        return False
    ok = True
    with tempfile.TemporaryDirectory() as scratch:
        cases = []
        for kind in ("changed byte", "missing file", "extra file"):
            copy = os.path.join(scratch, kind.replace(" ", "_"))
            for folder in folders:
                shutil.copytree(os.path.join(revision, folder), os.path.join(copy, folder))
            names = sorted(listing(copy, folders[0]))
            victim = os.path.join(copy, names[len(names) // 2])
            if kind == "changed byte":
                with open(victim, "r+b") as target:
                    first = target.read(1)
                    target.seek(0)
                    target.write(bytes([first[0] ^ 0x01]))
            elif kind == "missing file":
                os.remove(victim)
            else:
                with open(os.path.join(copy, folders[0], "extra.txt"), "w") as target:
                    target.write("extra\n")
            cases.append((kind, copy))
        for kind, copy in cases:
            total, problems = compare(reference, copy, folders)
            if problems:
                print(f"ok    {kind}: {problems[0]}")
            else:
                print(f"WRONG {kind}: passed")
                ok = False
    print(f"bench compare selftest: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="compare a revision's bench and cases with the reference copy, byte for byte")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    run = selftest if arguments.selftest else report
    sys.exit(0 if run(arguments.reference, arguments.revision, arguments.folders) else 1)


if __name__ == "__main__":
    main()
