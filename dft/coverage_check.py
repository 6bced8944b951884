#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# coverage_check.py   Pattern set against its coverage target
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys

CLASSES = ("DT", "DC", "PT", "AU", "AB", "NT", "UR", "UC")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at coverage against its target")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--target", type=float, required=True, help="test coverage in percent")
    parser.add_argument("--sha256", help="file holding the expected checksum of the pattern file")
    arguments = parser.parse_args()

    try:
        with open(arguments.summary) as handle:
            summary = json.load(handle)
        classes = summary["classes"]
        total = summary["faults_collapsed"]
        digest = summary["sha256"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL coverage: summary unreadable (%s)" % error)
        return 1

    failures = []
    unknown = set(classes) - set(CLASSES)
    if unknown:
        failures.append("unknown classes %s" % ", ".join(sorted(unknown)))
    counted = sum(classes.get(name, 0) for name in CLASSES)
    if counted != total:
        failures.append("classes sum to %d, not %d faults" % (counted, total))
    detected = classes.get("DT", 0) + classes.get("DC", 0)
    excluded = classes.get("UC", 0) + classes.get("UR", 0)
    coverage = 100.0 * detected / max(1, total - excluded)
    if abs(coverage - summary.get("test_coverage", -1)) > 0.001:
        failures.append("test coverage %.3f%% does not match the summary's %s" % (coverage, summary.get("test_coverage")))

    with open(arguments.patterns, "rb") as handle:
        actual = hashlib.sha256(handle.read()).hexdigest()
    if actual != digest:
        failures.append("pattern file checksum %s differs from the summary's %s" % (actual[:16], digest[:16]))
    if arguments.sha256:
        with open(arguments.sha256) as handle:
            expected = handle.read().split()[0]
        if actual != expected:
            failures.append("pattern file checksum %s differs from the recorded %s" % (actual[:16], expected[:16]))

    if coverage < arguments.target:
        failures.append("test coverage %.2f%% below the target of %.1f%%" % (coverage, arguments.target))
    for failure in failures:
        print("FAIL coverage: " + failure)
    if failures:
        return 1
    print("coverage: test %.2f%%, fault %.2f%%, %d patterns, sha256 %s"
          % (coverage, summary["fault_coverage"], summary["patterns"], actual))
    return 0


if __name__ == "__main__":
    sys.exit(main())
