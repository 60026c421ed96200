# ============================================================================
# test_metal.py : counter stop and ID of the metal level
# ============================================================================

import os
import random
import re
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import hdlc_model as model

NAMES = list(model.COUNTER_ADDRESSES)


# ============================================================================
# Counters
# ============================================================================

def test_counter_wraps_below_metal():
    counters = model.EventCounters()
    counters.values["UNDERRUNS"] = 0xFFFFFFFE
    counters.cycle(events={"UNDERRUNS"})
    assert counters.read(0x13) == 0xFFFFFFFF
    counters.cycle(events={"UNDERRUNS"})
    assert counters.read(0x13) == 0


@pytest.mark.parametrize("name", NAMES)
def test_counter_stops_at_all_ones(name):
    counters = model.EventCounters(stop=True)
    counters.values[name] = 0xFFFFFFFD
    for _ in range(2):
        counters.cycle(events={name})
    assert counters.read(model.COUNTER_ADDRESSES[name]) == 0xFFFFFFFF
    for _ in range(5):
        counters.cycle(events=set(NAMES))
    assert counters.values == {other: 0xFFFFFFFF if other == name else 5 for other in NAMES}


def test_high_half_steps_below_the_stop():
    counters = model.EventCounters(stop=True)
    counters.values.update(PACKETS=0xFFFEFFFF, ERRORED_PACKETS=0xFFFF0000, DROPPED_WORDS=0x0000FFFE)
    for _ in range(2):
        counters.cycle(events={"PACKETS", "ERRORED_PACKETS", "DROPPED_WORDS"})
    assert [counters.read(address) for address in (0x10, 0x11, 0x12)] == [0xFFFF0001, 0xFFFF0002, 0x00010000]


@pytest.mark.parametrize("stop", [False, True])
def test_write_wins_at_all_ones(stop):
    counters = model.EventCounters(stop=stop)
    for name, address in model.COUNTER_ADDRESSES.items():
        counters.values[name] = 0xFFFFFFFF
        counters.cycle(events={name}, write=address)
        assert counters.read(address) == 0
        counters.cycle(events={name})
        assert counters.read(address) == 1


def test_all_ones_stays_without_events():
    counters = model.EventCounters(stop=True)
    counters.values = dict.fromkeys(NAMES, 0xFFFFFFFF)
    for cycle in range(20):
        counters.cycle(write=0x01 if cycle % 4 == 0 else None)
    assert counters.values == dict.fromkeys(NAMES, 0xFFFFFFFF)
    counters.reset_core()
    assert counters.values == dict.fromkeys(NAMES, 0)


def test_stop_against_count_since_write():
    # Each counter reads its start value plus the events since, held at all
    # ones, until a write clears it
    chooser  = random.Random(11)
    counters = model.EventCounters(stop=True)
    for _ in range(20):
        starts = {name: 0xFFFFFFFF - chooser.randrange(16) for name in NAMES}
        counters.values = dict(starts)
        events_since = dict.fromkeys(NAMES, 0)
        for _ in range(100):
            events = {name for name in NAMES if chooser.random() < 0.3}
            write  = None
            if chooser.random() < 0.05:
                write = chooser.choice(list(model.COUNTER_ADDRESSES.values()) + [0x00, 0x01, 0x15])
            counters.cycle(events=events, write=write)
            for name, address in model.COUNTER_ADDRESSES.items():
                if write == address:
                    starts[name], events_since[name] = 0, 0
                elif name in events:
                    events_since[name] += 1
                assert counters.values[name] == min(starts[name] + events_since[name], 0xFFFFFFFF)


# ============================================================================
# ID
# ============================================================================

def test_block_ids():
    assert model.block_id("base") == 0x484D0001
    assert model.block_id("final") == 0x484D0002
    metal = model.block_id("metal")
    assert metal == 0x484D0101
    assert (metal >> 16, (metal >> 8) & 0xFF, metal & 0xFF) == (0x484D, 1, 1)


def source_id(path, pattern):
    with open(os.path.join(ROOT, path)) as source:
        values = re.findall(pattern + r"\s*=\s*32'h([0-9A-Fa-f_]+);", source.read())
    assert len(values) >= 1, path
    return int(values[-1].replace("_", ""), 16)


def test_ids_follow_the_sources():
    assert source_id("rtl/register_block.sv", r"BLOCK_ID") == model.block_id("base")
    assert source_id("eco/final_rtl.patch", r"\+\s*localparam logic \[31:0\] BLOCK_ID") == model.block_id("final")
    assert source_id("eco/metal_rtl.patch", r"\+\s*localparam logic \[31:0\] BLOCK_ID") == model.block_id("metal")
    assert source_id("eco/metal_tb.patch", r"\+\s*localparam logic \[31:0\] ID_VALUE") == model.block_id("metal")
