#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def read_case(path):
    fields = {"Set": [], "Replace": []}
    for line in path.read_text().splitlines():
        if not line.strip():
            break
        key, _, value = line.partition(":")
        key = key.strip()
        value = value.strip()
        if key in ("Set", "Replace"):
            fields[key].append(value)
        elif key in ("Model", "Fails with"):
            fields[key] = value
        else:
            sys.exit(f"{path}: unknown header line: {line}")
    for key in ("Model", "Fails with"):
        if key not in fields:
            sys.exit(f"{path}: no '{key}:' line")
    return fields


def make_variant(source, settings, replacements):
    text = source.read_text()
    for setting in settings:
        name, _, value = setting.partition("=")
        name = name.strip()
        value = value.strip()
        pattern = re.compile(r"^(\s*" + re.escape(name) + r":\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit(f"{source}: constant {name} found {count} times")
    for replacement in replacements:
        old, separator, new = replacement.partition(" => ")
        if not separator:
            sys.exit(f"replacement without ' => ': {replacement}")
        count = text.count(old)
        if count != 1:
            sys.exit(f"{source}: '{old}' found {count} times")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--model-dir", required=True, type=pathlib.Path)
    parser.add_argument("--build-dir", required=True, type=pathlib.Path)
    parser.add_argument("--model")
    parser.add_argument("--case", type=pathlib.Path)
    parser.add_argument("--set", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--expect-failure")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=300)
    args = parser.parse_args()

    model = args.model
    settings = list(args.set)
    replacements = list(args.replace)
    expected = args.expect_failure
    if args.case:
        case = read_case(args.case)
        model = case["Model"]
        settings += case["Set"]
        replacements += case["Replace"]
        expected = case["Fails with"]
    if not model:
        sys.exit("no model given")

    work = args.build_dir / args.name
    work.mkdir(parents=True, exist_ok=True)
    source = work / f"{args.name}.m"
    source.write_text(make_variant(args.model_dir / f"{model}.m", settings, replacements))
    verifier_source = work / f"{args.name}.c"
    verifier = work / args.name
    log = work / "run.log"

    # Generate and compile
    subprocess.run(["rumur", "--quiet", "--threads", str(args.threads),
                    "--output", str(verifier_source), str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier),
                    str(verifier_source), "-lpthread"], check=True)

    # Run
    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], capture_output=True, text=True,
                                timeout=args.time_limit)
    except subprocess.TimeoutExpired as expired:
        log.write_text((expired.stdout or b"").decode(errors="replace"))
        print(f"{args.name}: FAIL, no result within {args.time_limit} s")
        return 1
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)

    explored = re.search(r"(\d+) states, (\d+) rules fired", output)
    if not explored:
        print(f"{args.name}: FAIL, no state count in {log}")
        return 1
    figures = f"{explored.group(1)} states, {explored.group(2)} rules, {seconds:.1f} s"
    clean = result.returncode == 0 and "No error found." in output

    if expected is None:
        if clean:
            print(f"{args.name}: pass, {figures}")
            return 0
        found = re.search(r"error trace for the error:\s*\n\s*(.*)|(liveness property .* violated)", output)
        reason = (found.group(1) or found.group(2)) if found else f"exit code {result.returncode}"
        print(f"{args.name}: FAIL, {reason} (see {log})")
        return 1

    if not clean and expected in output:
        print(f"{args.name}: fails as expected ({expected}), {figures}")
        return 0
    print(f"{args.name}: FAIL, expected '{expected}' (see {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
