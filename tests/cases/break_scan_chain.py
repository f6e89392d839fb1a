#!/usr/bin/env python3
"""Broken scan chains for the shift check"""

import argparse
import re
import sys


def scan_input(text, inst):
    pattern = re.compile(r"(\s" + re.escape("\\" + inst if not re.fullmatch(r"\w+", inst) else inst)
                         + r"\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_scan_chain: no scan input on {inst}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by the shift check")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=3, type=int, metavar=("CHAIN", "CHAIN", "POSITION"))
    parser.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    args = parser.parse_args()

    chains = {}
    for line in open(args.order):
        words = line.split()
        chains[int(words[0])] = words[1:]
    text = open(args.netlist).read()

    # Swap the scan inputs of two flops at one position, so both chains keep their lengths
    if args.swap:
        first, second, position = args.swap
        one = scan_input(text, chains[first][position])
        other = scan_input(text, chains[second][position])
        nets = (one.group(2), other.group(2))
        for match, net in sorted(((one, nets[1]), (other, nets[0])), key=lambda item: -item[0].start(2)):
            text = text[:match.start(2)] + net + text[match.end(2):]
        print(f"break_scan_chain: scan inputs of {chains[first][position]} and {chains[second][position]} swapped")

    # Tie one scan input low, cutting the chain there
    if args.cut:
        chain, position = args.cut
        match = scan_input(text, chains[chain][position])
        text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
        print(f"break_scan_chain: scan input of {chains[chain][position]} tied low")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
