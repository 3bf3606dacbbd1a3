#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# refmodel.py  Reference model of the row function and case writer
# ----------------------------------------------------------------------------
"""Reference model of Llanrwst-SHUF's row function.

For given input streams and routing tables it gives the set of keys that each
node must emit for each stream, whether a stream stays within the final set's
capacity (so that every key is emitted exactly once), and it checks recorded
output beats against the rules of the interface specification, section 4.4.

    refmodel.py write [--out tests/cases]   write the bench's case files
    refmodel.py self-test                   run the checks on good and bad data
"""

import argparse
import os
import random
import sys

NODES = 9
LOCAL = 8
KEY_MASK = (1 << 120) - 1

DEFAULT_BOUNDS = [0x1C72, 0x38E4, 0x5556, 0x71C8, 0x8E39, 0xAAAB, 0xC71D, 0xE38F]
DEFAULT_DEST = [0, 1, 2, 3, 4, 5, 6, 7, 8]

SET_WAYS = 2
BANK_KEYS = 512
FINAL_KEYS = 2048


# ----------------------------------------------------------------------------
# Hash and routing, section 4.6
# ----------------------------------------------------------------------------
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def route(key):
    return bits(key, 15, 0) ^ bits(key, 55, 40) ^ bits(key, 95, 80)


def lidx(key):
    return bits(key, 25, 16) ^ bits(key, 65, 56) ^ bits(key, 105, 96)


def fidx(key):
    fold = bits(key, 39, 36) ^ bits(key, 79, 76) ^ bits(key, 119, 116)
    return bits(key, 35, 26) ^ bits(key, 75, 66) ^ bits(key, 115, 106) ^ fold


def destination(key, bounds=DEFAULT_BOUNDS, dest=DEFAULT_DEST):
    range_index = sum(1 for bound in bounds if bound <= route(key))
    target = dest[range_index]
    return LOCAL if target > LOCAL else target


def key_with(key, set_index=None, route_value=None, lidx_value=None):
    """Change key bits that only one hash value uses, to reach a target."""
    if set_index is not None:
        key ^= (fidx(key) ^ set_index) << 26
    if route_value is not None:
        key ^= route(key) ^ route_value
    if lidx_value is not None:
        key ^= (lidx(key) ^ lidx_value) << 16
    return key


def flags_of(key):
    """The bench gives every key flags that follow from it."""
    return bits(key, 6, 0) ^ bits(key, 62, 56) ^ bits(key, 118, 112)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
class Row:
    def __init__(self, key=None, last=False, gap=0, flags=None):
        self.key = key
        self.last = last
        self.gap = gap
        self.flags = flags_of(key) if flags is None and key is not None else (flags or 0)

    @property
    def nokey(self):
        return self.key is None

    def word(self):
        if self.nokey:
            data = 1 << 127
        else:
            data = (self.flags << 120) | self.key
        return (self.gap << 129) | (int(self.last) << 128) | data


def split_streams(rows):
    """Keys of each stream in order of first entry, as the input accepts them."""
    streams = []
    current = []
    seen = set()
    for row in rows:
        if not row.nokey and row.key not in seen:
            seen.add(row.key)
            current.append(row.key)
        if row.last:
            streams.append(current)
            current = []
            seen = set()
    if current:
        raise ValueError("rows after the last tlast beat")
    return streams


def within_capacity(keys):
    """Section 4.4: at most 2,048 keys, 512 in a bank and 2 in a set."""
    sets = {}
    banks = {}
    for key in keys:
        index = fidx(key)
        sets[index] = sets.get(index, 0) + 1
        banks[index >> 8] = banks.get(index >> 8, 0) + 1
    return (len(keys) <= FINAL_KEYS and all(n <= SET_WAYS for n in sets.values())
            and all(n <= BANK_KEYS for n in banks.values()))


def pod_emit_sets(node_streams, tables, peer):
    """Keys that each node must emit for each stream.

    node_streams[n] is the list of key streams entered at node n, tables[n]
    is (bounds, dest) of node n, and peer(n, link) is the node at the far end
    of link `link` of node n. Returns emit[n][s], a set of keys."""
    count = max(len(streams) for streams in node_streams)
    emit = [[set() for _ in range(count)] for _ in range(NODES)]
    for node, streams in enumerate(node_streams):
        bounds, dest = tables[node]
        for index, keys in enumerate(streams):
            for key in keys:
                target = destination(key, bounds, dest)
                owner = node if target == LOCAL else peer(node, target)
                emit[owner][index].add(key)
    return emit


def loopback(node, link):
    """The bench loops every link of the node back to itself."""
    return node


# ----------------------------------------------------------------------------
# Output rules, section 4.4
# ----------------------------------------------------------------------------
def check_outputs(streams, beats, link_error=None):
    """Check output beats against rules 1 to 5 and the decision order of 4.3.

    streams: list of key lists, one for each stream that entered the node.
    beats: list of (cycle, output, row) of the beats that moved, output
    'distinct' or 'spill', row a Row whose last flag is tlast. link_error[s]
    says that a link reported an error during stream s. Returns a list of
    (cycle, text) violations."""
    link_error = link_error or [False] * len(streams)
    faults = []
    position = {"distinct": 0, "spill": 0}
    state = [dict() for _ in streams]
    held = [dict() for _ in streams]
    by_cycle = {}
    for cycle, output, row in beats:
        by_cycle.setdefault(cycle, []).append((output, row))

    # Decision order. A decision gives one distinct key and at most one
    # spill. An eviction is offered with the distinct key of its decision, so
    # either beat may move first. A queue-full spill of the key itself moves
    # a cycle or more after its distinct beat. Nothing of a later decision
    # moves before both beats of the earlier one, and an end beat moves only
    # after every key.
    #   evicting   set whose eviction spill the last distinct key owes
    #   ahead      (set, key) of an eviction spill sent before its distinct key
    #   last_key   key of the last decision without an eviction, whose
    #              queue-full spill may still follow
    order = {"evicting": None, "ahead": None, "last_key": None}

    def held_ways(key):
        stream = position["spill"]
        if stream >= len(streams) or state[stream].get(key) != "held":
            return None
        return held[stream].get(fidx(key), 0)

    def order_pair(cycle, spill, distinct):
        if order["evicting"] is not None:
            faults.append((cycle, "distinct beat sent while the eviction from set %d was owed" % order["evicting"]))
        elif order["ahead"] is not None:
            faults.append((cycle, "second spill before the distinct key of its decision"))
        elif spill.key == distinct.key:
            faults.append((cycle, "queue-full spill of %x in the cycle of its own distinct beat" % spill.key))
        elif fidx(spill.key) != fidx(distinct.key):
            faults.append((cycle, "spill of %x with a distinct key of another set" % spill.key))
        elif held_ways(spill.key) not in (None, SET_WAYS):
            faults.append((cycle, "eviction of %x from a set with a free way" % spill.key))
        order.update(evicting=None, ahead=None, last_key=None)

    def order_distinct(cycle, row):
        if order["evicting"] is not None:
            faults.append((cycle, "distinct beat before the eviction spill from set %d" % order["evicting"]))
        ahead = order["ahead"]
        if row.nokey:
            if ahead is not None:
                faults.append((cycle, "distinct tlast before the distinct key of an eviction sent ahead"))
            order.update(evicting=None, ahead=None, last_key=None)
            return
        if ahead is not None and fidx(row.key) != ahead[0]:
            faults.append((cycle, "distinct key %x not in the set of the eviction sent ahead" % row.key))
        elif ahead is not None and row.key == ahead[1]:
            faults.append((cycle, "distinct key %x after a spill of itself in its decision" % row.key))
        order.update(evicting=None, ahead=None, last_key=None if ahead is not None else row.key)

    def order_spill(cycle, row):
        if row.nokey:
            if order["evicting"] is not None or order["ahead"] is not None:
                faults.append((cycle, "spill tlast inside a decision"))
            order.update(evicting=None, ahead=None, last_key=None)
        elif order["evicting"] is not None:
            if fidx(row.key) != order["evicting"]:
                faults.append((cycle, "eviction from set %d not the next spill" % order["evicting"]))
            order.update(evicting=None, last_key=None)
        elif order["ahead"] is not None:
            faults.append((cycle, "second spill before the distinct key of its decision"))
        elif row.key == order["last_key"]:
            order["last_key"] = None
        else:
            if held_ways(row.key) not in (None, SET_WAYS):
                faults.append((cycle, "spill beat out of decision order"))
            order.update(ahead=(fidx(row.key), row.key), last_key=None)

    for cycle in sorted(by_cycle):
        group = dict(by_cycle[cycle])
        if len(group) != len(by_cycle[cycle]):
            faults.append((cycle, "two beats on one output in one cycle"))
        spill = group.get("spill")
        distinct = group.get("distinct")
        paired = spill is not None and distinct is not None and not spill.nokey and not distinct.nokey
        if spill is not None and distinct is not None and spill.nokey != distinct.nokey:
            faults.append((cycle, "end beat on one output in the cycle of a key on the other"))
        if paired:
            order_pair(cycle, spill, distinct)

        # the spill's key appeared in an earlier cycle, so it goes first,
        # unless it is an end beat
        if spill is not None and spill.nokey and distinct is not None:
            group = [("distinct", distinct), ("spill", spill)]
        else:
            group = [(o, r) for o, r in (("spill", spill), ("distinct", distinct)) if r is not None]
        for output, row in group:
            other = "spill" if output == "distinct" else "distinct"
            stream = position[output]
            if not paired:
                (order_distinct if output == "distinct" else order_spill)(cycle, row)
            if row.nokey or row.last:
                if not (row.nokey and row.last):
                    faults.append((cycle, "end beat without nokey and tlast"))
                position[output] += 1
                continue
            if stream >= len(streams) or row.key not in streams[stream]:
                faults.append((cycle, "rule 4: key %x did not enter stream %d" % (row.key, stream)))
                continue
            if position[other] < stream:
                faults.append((cycle, "rule 5: key %x before the previous stream's tlast" % row.key))
            current = state[stream].get(row.key, "new")
            ways = held[stream]
            if output == "distinct":
                if current == "held":
                    faults.append((cycle, "rule 2: key %x emitted again without a spill" % row.key))
                elif ways.get(fidx(row.key), 0) > SET_WAYS:
                    faults.append((cycle, "key %x enters a set whose ways hold unspilled keys" % row.key))
                else:
                    ways[fidx(row.key)] = ways.get(fidx(row.key), 0) + 1
                    if ways[fidx(row.key)] > SET_WAYS:
                        order.update(evicting=fidx(row.key), last_key=None)
                state[stream][row.key] = "held"
            else:
                if current != "held":
                    faults.append((cycle, "rule 3: key %x spilled while not held" % row.key))
                else:
                    ways[fidx(row.key)] -= 1
                state[stream][row.key] = "spilled"

    for index, keys in enumerate(streams):
        if position["distinct"] <= index or position["spill"] <= index:
            faults.append((None, "stream %d has no tlast on both outputs" % index))
            continue
        missing = [key for key in keys if key not in state[index]]
        if missing and not link_error[index]:
            faults.append((None, "rule 1: %d keys of stream %d missing" % (len(missing), index)))
    return faults


# ----------------------------------------------------------------------------
# Cases for the bench
# ----------------------------------------------------------------------------
def random_key(generator):
    while True:
        key = generator.getrandbits(120)
        if key:
            return key


def local_route(generator):
    return generator.randrange(DEFAULT_BOUNDS[7], 1 << 16)


def link_route(generator, link):
    low = DEFAULT_BOUNDS[link - 1] if link else 0
    return generator.randrange(low, DEFAULT_BOUNDS[link])


def case_repeats(generator):
    """Repeated keys, new keys in one set and one bank (design review R1, R2)."""
    rows = []

    # stream 0: repeats at distance 1, 2 to 20 and 400, and local-set conflicts
    used_sets = {}

    def fresh(bank=None, **target):
        while True:
            if bank is not None:
                target["set_index"] = (bank << 8) | generator.randrange(256)
            key = key_with(random_key(generator), **target)
            if used_sets.get(fidx(key), 0) < SET_WAYS:
                used_sets[fidx(key)] = used_sets.get(fidx(key), 0) + 1
                return key

    keys = [fresh() for _ in range(600)]
    for key in keys[:150]:
        rows += [Row(key), Row(key)]
    for n, key in enumerate(keys[150:350]):
        rows.append(Row(key))
        if n >= 20:
            rows.append(Row(keys[150 + n - 2 - n % 19]))
    for key in keys[350:500]:
        rows.append(Row(key))
    for key in keys[:100]:
        rows.append(Row(key))
    for n in range(50):
        first = fresh(lidx_value=n)
        second = fresh(lidx_value=n)
        rows += [Row(first), Row(second), Row(first), Row(second), Row(first)]
    rows.append(Row(keys[500], last=True))

    # stream 1: bursts of new keys in one final-set set, from the local input
    # (consecutive grants) and from one link, then the first keys again
    for burst in range(24):
        set_index = generator.randrange(1024)
        if burst % 3 == 2:
            target = dict(route_value=link_route(generator, burst % 8))
        else:
            target = dict(route_value=local_route(generator))
        burst_keys = [key_with(random_key(generator), set_index=set_index, **target) for _ in range(6)]
        rows += [Row(key) for key in burst_keys]
        rows += [Row(key, gap=generator.randrange(4)) for key in burst_keys[:3]]
    rows.append(Row(key_with(random_key(generator), route_value=local_route(generator)), last=True))

    # stream 2: 500 new keys in one bank, two to a set
    bank = generator.randrange(4)
    slots = [(bank << 8) | s for s in range(256)] * 2
    generator.shuffle(slots)
    for n, set_index in enumerate(slots[:500]):
        key = key_with(random_key(generator), set_index=set_index)
        if n % 2:
            key = key_with(key, route_value=local_route(generator))
        rows.append(Row(key, last=n == 499))

    # stream 3: seven new keys in a row to one bank, every bank in turn
    used_sets = {}
    for burst in range(160):
        bank = burst % 4
        for n in range(7):
            target = dict(route_value=local_route(generator)) if burst % 2 else {}
            rows.append(Row(fresh(bank=bank, **target)))
    rows.append(Row(None, last=True))
    return rows


def case_streams(generator):
    """Streams that share keys, an empty stream and nokey beats."""
    rows = []
    first = [random_key(generator) for _ in range(700)]
    rows += [Row(key) for key in first]
    rows[-1].last = True

    second = first[:300] + [random_key(generator) for _ in range(400)]
    generator.shuffle(second)
    for n, key in enumerate(second):
        rows.append(Row(key, gap=1 if n % 50 == 7 else 0))
        if n % 140 == 3:
            rows.append(Row(None))
    rows.append(Row(None, last=True))

    rows.append(Row(None, last=True))

    third = second[:100] + [random_key(generator) for _ in range(100)]
    generator.shuffle(third)
    rows += [Row(key) for key in third]
    rows[-1].last = True
    return rows


def write_case(directory, name, rows):
    streams = split_streams(rows)
    emit = pod_emit_sets([streams], [(DEFAULT_BOUNDS, DEFAULT_DEST)], loopback)[0]
    banner = "// Generated by tests/refmodel.py write; do not edit.\n"

    with open(os.path.join(directory, name + "_rows.hex"), "w") as out:
        out.write(banner)
        out.write("// {gap[14:0], tlast, row[127:0]} for each input beat\n")
        for row in rows:
            word = row.word()
            assert word != 0
            out.write("%036x\n" % word)

    with open(os.path.join(directory, name + "_expect.hex"), "w") as out:
        out.write(banner)
        out.write("// two words per stream: {stream + 1, keys, exact, 0} and {0, XOR of keys}\n")
        for index, keys in enumerate(streams):
            assert emit[index] == set(keys)
            key_xor = 0
            for key in keys:
                key_xor ^= key
            exact = within_capacity(keys)
            out.write("%08x%08x%02x%022x\n" % (index + 1, len(keys), int(exact), 0))
            out.write("%040x\n" % key_xor)
            print("%s stream %d: %d keys, exact %s" % (name, index, len(keys), exact))


def command_write(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    write_case(arguments.out, "repeats", case_repeats(random.Random(4617)))
    write_case(arguments.out, "streams", case_streams(random.Random(8043)))
    return 0


# ----------------------------------------------------------------------------
# Self-test: the checks must pass good outputs and catch bad ones
# ----------------------------------------------------------------------------
def command_self_test(arguments):
    generator = random.Random(1)
    keys = [random_key(generator) for _ in range(20)]
    same_set = [key_with(random_key(generator), set_index=9) for _ in range(3)]
    streams = [keys[:10] + same_set, keys[5:20]]

    k, s0, s1, s2 = keys, same_set[0], same_set[1], same_set[2]

    def good():
        # stream 0: an eviction with its distinct key (cycle 5), one sent
        # first (6), one sent after (8, 10) and a queue-full spill (13)
        beats = [(0, "distinct", Row(k[0])), (1, "distinct", Row(k[1])), (2, "distinct", Row(k[2])),
                 (3, "distinct", Row(s0)), (4, "distinct", Row(s1)),
                 (5, "distinct", Row(s2)), (5, "spill", Row(s0)),
                 (6, "spill", Row(s1)), (7, "distinct", Row(s0)),
                 (8, "distinct", Row(s1)), (10, "spill", Row(s2)),
                 (11, "distinct", Row(k[3])), (12, "distinct", Row(k[4])), (13, "spill", Row(k[4]))]
        beats += [(9 + n, "distinct", Row(k[n])) for n in range(5, 10)]
        beats += [(19, "distinct", Row(None, last=True)), (19, "spill", Row(None, last=True))]

        # stream 1: no spill, the end beats in different cycles
        beats += [(20 + n, "distinct", Row(key)) for n, key in enumerate(streams[1])]
        beats += [(35, "distinct", Row(None, last=True)), (36, "spill", Row(None, last=True))]
        return sorted(beats, key=lambda beat: (beat[0], beat[1]))

    def moved(key, output, cycle):
        return lambda b: [(cycle if (o == output and r.key == key) else c, o, r) for c, o, r in b]

    def dropped(key, output):
        return lambda b: [x for x in b if not (x[1] == output and x[2].key == key)]

    bad = {
        "missing key": dropped(k[3], "distinct"),
        "second emission": lambda b: b + [(2.5, "distinct", Row(k[1]))],
        "second emission of a spilled key": dropped(s1, "spill"),
        "spill of a key not held": lambda b: b + [(1.5, "spill", Row(k[7]))],
        "unknown key": lambda b: b + [(1.5, "distinct", Row(random_key(generator)))],
        "key after tlast": lambda b: b + [(999, "distinct", Row(k[19]))],
        "eviction without a spill": dropped(s0, "spill"),
        "queue-full spill with its own distinct beat": moved(k[4], "spill", 12),
        "queue-full spill with the next decision's key": moved(k[4], "spill", 14),
        "eviction a cycle before its decision's key": moved(s0, "spill", 4),
        "eviction spill after the next decision's key": moved(s2, "spill", 11.5),
        "eviction spill from another set": lambda b: [(c, o, Row(k[2]) if (o == "spill" and r.key == s0) else r)
                                                      for c, o, r in b],
        "end beat with a key on the other output": lambda b: [(34 if (c == 36) else c, o, r) for c, o, r in b],
    }

    failures = 0
    if check_outputs(streams, good()):
        print("FAIL: good outputs rejected: %s" % check_outputs(streams, good()))
        failures += 1
    for name, mutate in bad.items():
        faults = check_outputs(streams, mutate(good()))
        if not faults:
            print("FAIL: %s not caught" % name)
            failures += 1
        else:
            print("caught %s: %s" % (name, faults[0][1]))

    if not within_capacity([key_with(k, set_index=5) for k in keys[:2]]):
        failures += 1
    if within_capacity([key_with(k, set_index=5) for k in keys[:3]]):
        print("FAIL: three keys in one set taken as within capacity")
        failures += 1
    for key in keys:
        target = key_with(key, set_index=77, route_value=0xBEEF, lidx_value=300)
        if (fidx(target), route(target), lidx(target)) != (77, 0xBEEF, 300):
            print("FAIL: key_with missed its target")
            failures += 1

    print("SELF-TEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the bench's case files")
    write.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    commands.add_parser("self-test", help="run the checks on good and bad outputs")
    arguments = parser.parse_args()
    if arguments.command == "write":
        return command_write(arguments)
    return command_self_test(arguments)


if __name__ == "__main__":
    sys.exit(main())
