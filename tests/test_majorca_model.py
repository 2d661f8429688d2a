"""Predictions of the Majorca-RS reference model for the testbench scenarios."""

import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import majorca_model as model  # noqa: E402


def test_random_load_rates():
    figures = model.scenario_random_load()
    assert figures["lowest_stop_data_flits_per_cycle"] == pytest.approx(0.315, abs=0.03)
    assert figures["lowest_stop_data_gbytes_per_s"] == pytest.approx(12.1, abs=1.2)
    assert figures["lowest_stop_addr_flits_per_cycle"] == pytest.approx(0.187, abs=0.03)


@pytest.fixture(scope="module")
def saturate():
    return model.scenario_saturate()


def test_saturate_fills_every_data_link(saturate):
    figures = saturate
    assert figures["quadrant_stops"] == "6..10"
    assert figures["lowest_data_link_load"] >= 0.99
    assert figures["lowest_stop_data_flits_per_cycle"] >= 0.99
    assert figures["lowest_stop_data_gbytes_per_s"] == pytest.approx(38.4, abs=0.4)
    assert figures["ring_lowest_stop_data_flits_per_cycle"] >= 0.99


# Address tokens that pass a sender whose slot is taken lapse only after 25
# cycles, and they hold their entries until then.
def test_saturate_address_rate(saturate):
    assert saturate["lowest_stop_addr_flits_per_cycle"] == pytest.approx(0.455, abs=0.03)


def test_bridge_latency_with_empty_queues():
    figures = model.scenario_bridge_latency()
    assert figures["data_cycles"] <= 8
    assert figures["addr_cycles"] <= 8
    assert figures == {"data_cycles": 4, "addr_cycles": 2}


def test_address_stream_12_hops():
    figures = model.scenario_stream12_addr()
    assert figures["hops"] == 12
    assert figures["flits_per_cycle"] == pytest.approx(8 / 25, abs=0.01)


def test_address_stream_4_hops():
    figures = model.scenario_stream4_addr()
    assert figures["hops"] == 4
    assert figures["flits_per_cycle"] == pytest.approx(8 / 9, abs=0.01)


def test_address_stream_3_hops():
    figures = model.scenario_stream3_addr()
    assert figures["hops"] == 3
    assert figures["flits_per_cycle"] >= 0.99


def test_data_stream_5_hops():
    figures = model.scenario_stream5_data()
    assert figures["hops"] == 5
    assert figures["flits_per_cycle"] >= 0.98


def test_three_senders_each_served():
    figures = model.scenario_three_senders()
    for stop, count in figures["flits"].items():
        assert count >= 50, stop
    for stop, wait in figures["longest_wait"].items():
        assert wait <= 2 * model.THRESHOLD_RESET, stop


# The flag as first specified starves stop 10. Reserving after a token, or a
# flag that drops 25 cycles after the last token, each serve it.
def test_sticky_flag_starves_a_sender():
    served = model.scenario_sticky_flag(reserve_after_token=False, recent_token=False)
    assert served["late_flits"][10] == 0
    served = model.scenario_sticky_flag(reserve_after_token=True, recent_token=False)
    assert served["late_flits"][10] >= 300
    served = model.scenario_sticky_flag(reserve_after_token=True)
    assert served["late_flits"][10] >= 300


def test_tile_stall_holds_back_only_its_traffic():
    figures = model.scenario_tile_stall()
    assert figures["stalled_target_rate"] == 0.0
    assert figures["other_target_rate"] >= 0.98
    assert figures["stalled_target_rate_after"] >= 0.9


def test_full_target_holds_back_only_its_traffic():
    figures = model.scenario_target_stall()
    assert figures["rate_during_stall"][13] == 0.0
    assert figures["stalled_head"]["wait"] > model.THRESHOLD_RESET
    assert figures["stalled_head"]["seen"] == 0
    for stop in (10, 5):
        assert figures["rate_during_stall"][stop] >= 0.98 * figures["rate_alone"][stop], stop


# With the flag set for the whole wait, the stalled head slot-starves and
# stops every sender within 12 hops upstream.
def test_sticky_seen_flag_blocks_the_lane():
    figures = model.scenario_target_stall(recent_token=False)
    assert figures["stalled_head"]["seen"] > 0
    for stop in (10, 5):
        assert figures["rate_during_stall"][stop] < 0.1, stop


# settle time, the far side's view of it, then a credit round trip
LINK_OUTAGE_LIMIT = model.LINK_SETTLE + 12


def test_short_bridge_reset():
    figures = model.scenario_bridge_reset()
    assert figures["rate_after"] >= 0.98
    assert figures["ingress_rate_after"] >= 0.98
    assert figures["outage_cycles"] <= LINK_OUTAGE_LIMIT
    assert figures["lost"] <= 8


def test_illegal_destinations_dropped():
    figures = model.scenario_illegal_destination()
    assert figures["errors"] == ["1:write_req", "3:read_req", "4:read_rsp"]
    assert figures["injected"] == 1


def test_quadrant_reset_in_mid_traffic():
    figures = model.scenario_quadrant_reset()
    assert figures["arrivals_in_hold_off"] > 0
    assert figures["delivered_after"] > 100


def test_command_line():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "majorca_model.py"), "--scenario", "bridge_latency"],
                            capture_output=True, text=True, check=True, timeout=60)
    assert "data_cycles: 4" in result.stdout
