#!/usr/bin/env python3
"""Layout fingerprint from a DEF"""

import argparse
import hashlib
import re
import sys

BUCKETS = 64
HEADER = "HEADER"


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def statements(path):
    """Yield (section, name, text) for every DEF statement, joined to one line."""
    section = HEADER
    pending = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue

            # Section limits
            match = re.match(r"^(\w+) \d+ ;$", line)
            if section == HEADER and match and not line.startswith(("DIEAREA", "ROW", "TRACKS", "GCELLGRID")):
                section = match.group(1)
                continue
            if line == f"END {section}":
                if pending:
                    raise ValueError(f"{path}: statement left open at the end of {section}")
                section = HEADER
                continue
            if line == "END DESIGN":
                continue

            # Statements, which may span several lines
            pending.append(line)
            if section == HEADER or line.endswith(";"):
                text = " ".join(pending)
                pending = []
                words = text.split()
                name = words[1] if section != HEADER and words[0] == "-" else words[0]
                yield section, name, text
    if pending or section != HEADER:
        raise ValueError(f"{path}: the DEF ends inside {section}")


def fingerprint(path):
    """Count and hash every section, and every section's statements in buckets by name."""
    sections = {}
    for section, name, text in statements(path):
        bucket = int(digest(name)[:4], 16) % BUCKETS
        entry = sections.setdefault(section, {"count": 0, "buckets": {}})
        entry["count"] += 1
        entry["buckets"].setdefault(bucket, []).append(digest(text))
    lines = []
    for section in sorted(sections):
        entry = sections[section]
        bucket_lines = []
        for bucket in sorted(entry["buckets"]):
            hashes = sorted(entry["buckets"][bucket])
            bucket_lines.append(f"bucket {section} {bucket:02d} {len(hashes)} {digest(' '.join(hashes))}")
        whole = digest(" ".join(line.split()[-1] for line in bucket_lines))
        lines.append(f"section {section} {entry['count']} {whole}")
        lines.extend(bucket_lines)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the fingerprint to this file")
    parser.add_argument("--compare", help="compare with this committed fingerprint")
    parser.add_argument("--title", default="", help="comment lines for the written file")
    arguments = parser.parse_args()

    lines = fingerprint(arguments.def_file)
    print(f"fingerprint of {arguments.def_file}: " + ", ".join(
        f"{line.split()[1]} {line.split()[2]}" for line in lines if line.startswith("section")))

    # Write a new fingerprint
    if arguments.write:
        with open(arguments.write, "w") as handle:
            for comment in arguments.title.splitlines():
                handle.write(f"# {comment}\n".replace("#  ", "# ") if comment else "#\n")
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {arguments.write}")

    # Compare with a committed one, section by section and bucket by bucket
    if arguments.compare:
        with open(arguments.compare) as handle:
            expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not expected:
            print(f"FINGERPRINT FAIL: {arguments.compare} holds no fingerprint")
            return 1
        expected_set = set(expected)
        found_set = set(lines)
        differences = []
        for line in expected:
            if line not in found_set:
                differences.append(f"expected {line}")
        for line in lines:
            if line not in expected_set:
                differences.append(f"found    {line}")
        if differences:
            for line in differences[:40]:
                print(f"    {line}")
            changed = sorted({line.split()[2] for line in differences})
            print(f"FINGERPRINT FAIL: {len(differences)} lines differ, in {', '.join(changed)}")
            return 1
        print(f"FINGERPRINT PASS: {len(lines)} lines equal to {arguments.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
