"""Plants one fault in a copy of the RTL and runs the shell tests on it; every fault must be caught.

Run from the repository root: python3 tests/common/shell_mutants.py [name ...]
"""
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
WORK = ROOT / "build" / "test_shell" / "mutants"

# name: (file, original text, faulty text, tests that must fail)
MUTANTS = {
    "toggle_source_reset_only": ("common/toggle_xfer.sv", "assign either_rst = src_rst | dst_rst;",
                                 "assign either_rst = src_rst;", "tests/common"),
    "fifo_far_reset_ignored": ("common/async_fifo.sv", "assign either_rst = wr_rst | rd_rst;",
                               "assign either_rst = wr_rst;", "tests/common"),
    "fifo_ebr_far_reset_ignored": ("common/async_fifo_ebr.sv", "assign either_rst = wr_rst | rd_rst;",
                                   "assign either_rst = rd_rst;", "tests/common"),
    "settings_loaded_early": ("common/settings_copy.sv", ".arst_in(src_rst | dst_rst)", ".arst_in(dst_rst)",
                              "tests/common"),
    "toggle_no_acknowledge": ("common/toggle_xfer.sv", "peer_sync[1] & (request == ack_sync[1]);",
                              "peer_sync[1];", "tests/common"),
    "fifo_writes_when_full": ("common/async_fifo.sv", "assign wr_full  = wr_hold | wr_level[N];",
                              "assign wr_full  = wr_hold;", "tests/common"),
    "status_far_reset_ignored": ("common/status_bridge.sv", ".arst_in(far_rst | sys_rst)", ".arst_in(sys_rst)",
                                 "tests/common"),
    # SDRAM controller and event DMA
    "sdram_short_trcd": ("sdram/sdram_ctrl.sv", "parameter int T_RCD_NS = 20,", "parameter int T_RCD_NS = 10,",
                         "tests/sdram/test_event_buffer.py::test_two_producers_whole_records_in_grant_order"),
    "sdram_late_refresh": ("sdram/sdram_ctrl.sv", "parameter int T_REFI_NS = 7812,", "parameter int T_REFI_NS = 8812,",
                           "tests/sdram/test_event_buffer.py::test_efficiency_of_128_word_bursts"),
    "sdram_no_power_up_after_reset": ("sdram/sdram_ctrl.sv", "      state <= POWER_UP;\n      wait_count",
                                      "      state <= IDLE;\n      wait_count",
                                      "tests/sdram/test_event_buffer.py::test_request_in_first_cycle_after_reset "
                                      "tests/sdram/test_event_buffer.py::"
                                      "test_reset_mid_traffic_and_first_cycle_after_release"),
    "dma_skip_type": ("sdram/event_dma.sv", "{8'h01, skip_words}", "{8'h02, skip_words}",
                      "tests/sdram/test_event_buffer.py::test_r4_aborted_events_become_skip_records "
                      "tests/sdram/test_event_buffer.py::test_random_traffic_with_aborts_and_resets "
                      "tests/sdram/test_event_buffer.py::test_protocol_case"),
    "dma_one_word_too_many": ("sdram/event_dma.sv", "PW'(request_words) <= free_words;",
                              "PW'(request_words) <= free_words + 1;",
                              "tests/sdram/test_event_buffer.py::test_ring_wraps_refuses_and_never_passes_commit"),
    "dma_short_bursts": ("sdram/event_dma.sv", "write_length <= unissued >= PW'(write_room) ? write_room",
                         "write_length <= unissued >= PW'(8'd32) ? 8'd32",
                         "tests/sdram/test_event_buffer.py::test_efficiency_of_128_word_bursts"),
    "dma_commit_at_fifo": ("sdram/event_dma.sv", "assign head_distance = done_pointer - head_end;",
                           "assign head_distance = stage_pointer - head_end;",
                           "tests/sdram/test_event_buffer.py::test_protocol_case[dma_commit_on_write]"),
    "dma_cut_not_skipped": ("sdram/event_dma.sv", "stream_cut <= (stream_cut || !stream_up) &&",
                            "stream_cut <= stream_cut &&", "tests/sdram/test_record_skip.py"),
    "dma_skip_one_word_short": ("sdram/event_dma.sv", "head_double : record_left == 24'd2;",
                                "head_double : record_left == 24'd3;", "tests/sdram/test_record_skip.py"),
    # network unit
    "replay_table_in_unit_reset": ("net/net_top.sv", ".replay_rst(power_rst)", ".replay_rst(sys_rst)",
                                   "tests/net/test_net_unit.py::test_protocol_case[bridge_reset_retry] "
                                   "tests/net/test_net_unit.py::test_protocol_case[bridge_reset_window] "
                                   "tests/net/test_net_unit.py::test_unit_reset_mid_stream"),
    "bridge_evicts_most_recent": ("net/net_bridge.sv", "if (entry_rank[i] == 2'd3)", "if (entry_rank[i] == 2'd0)",
                                  "tests/net/test_net_unit.py::test_eviction_takes_least_recently_used "
                                  "tests/net/test_net_unit.py::test_protocol_case[bridge_eviction_retry]"),
    "bridge_half_space_newer": ("net/net_bridge.sv", "older       <= distance[31];",
                                "older       <= distance[31] && distance != 32'h8000_0000;",
                                "tests/net/test_net_unit.py::test_replay_rules_with_two_sources "
                                "tests/net/test_net_unit.py::test_replay_rules_random_against_a_model"),
    "bridge_no_token_check": ("net/net_bridge.sv", "else if (!token_match)", "else if (1'b0 && !token_match)",
                              "tests/net/test_net_unit.py::test_replay_rules_with_two_sources "
                                "tests/net/test_net_unit.py::test_replay_rules_random_against_a_model"),
    "bridge_no_content_check": ("net/net_bridge.sv", "repeat_hit  <= slot_cached && slot_crc == request_crc;",
                                "repeat_hit  <= slot_cached;",
                                "tests/net/test_net_unit.py::test_replay_rules_with_two_sources "
                                "tests/net/test_net_unit.py::test_replay_rules_random_against_a_model"),
    "bridge_open_always_new": ("net/net_bridge.sv", "reopen      <= hit && slot_open == request_sequence;",
                               "reopen      <= 1'b0;",
                               "tests/net/test_net_unit.py::test_protocol_case[bridge_duplicated_open] "
                               "tests/net/test_net_unit.py::test_protocol_case[bridge_open_retry]"),
    "control_limit_off_by_one": ("net/net_control.sv", "results > 16'(PAYLOAD_WORDS)", "results >= 16'(PAYLOAD_WORDS)",
                                 "tests/net/test_net_unit.py::test_r12_oversized_requests_give_one_error"),
    "control_misaligned_taken": ("net/net_control.sv", "if (operation_word[1:0] != 2'b00 || operation_word",
                                 "if (operation_word", "tests/net/test_net_unit.py::"
                                 "test_malformed_requests_are_rejected_whole"),
    "phy_window_unchecked": ("sim/models/rgmii_phy.sv", "TX_DELAY_NS - TX_WINDOW_NS && $realtime > 100.0",
                             "TX_DELAY_NS - TX_WINDOW_NS && $realtime < 0.0",
                             "tests/net/test_net_unit.py::test_host_model_reports_each_bad_frame"),
    "mac_fcs_ignored": ("net/net_mac_rx.sv", "assign good = crc_good && !errored;", "assign good = !errored;",
                        "tests/net/test_net_unit.py::test_bad_fcs_dropped_and_counted"),
    "icmp_checksum_ignored": ("net/net_control.sv", "payload_good <= fold(payload_sum) == 16'hFFFF;",
                              "payload_good <= 1'b1;", "tests/net/test_net_unit.py::test_arp_and_icmp_echo"),
    "stream_offset_wrong": ("net/net_stream.sv", "first_offset <= 16'(count);", "first_offset <= 16'(count + 1);",
                            "tests/net/test_net_unit.py::test_stream_packet_headers"),
    "stream_cut_keeps_framing": ("net/net_stream.sv", "      if (cut)\n        words_left <= '0;",
                                 "      if (1'b0)\n        words_left <= '0;", "tests/net/test_stream_cut.py"),
    "stream_cut_keeps_packet": ("net/net_stream.sv", "if (!wr_active || cut ||", "if (!wr_active ||",
                                "tests/net/test_stream_cut.py"),
    "decoder_saturates_early": ("top/reg_decoder.sv", "bus_errors != 32'hFFFF_FFFF", "bus_errors != 32'h0000_0002",
                                "tests/net/test_net_unit.py::test_unmapped_pages_time_out_and_peer_in_reset"),
    "decoder_count_wraps": ("top/reg_decoder.sv", "if (!ended && bus_errors != 32'hFFFF_FFFF)", "if (!ended)",
                            "tests/net/test_net_unit.py::test_unmapped_pages_time_out_and_peer_in_reset"),
    # models
    "model_checks_silent": ("sim/models/sdram_model.sv", "    errors++;\n    $display(\"ERROR sdram_model",
                            "    errors++;\n    if (0) $display(\"ERROR sdram_model",
                            "tests/sdram/test_event_buffer.py::test_model_reports_each_broken_rule"),
    "model_read_late": ("sim/models/sdram_model.sv", "parameter int  LATE_READ_CYCLES = 0,",
                        "parameter int  LATE_READ_CYCLES = 1,",
                        "tests/sdram/test_event_buffer.py::test_model_read_timing_and_storage"),
}


def plant(name):
    path, original, faulty, tests = MUTANTS[name]
    environment = dict(os.environ)
    if path.startswith("sim/"):
        copy = WORK / name / "models"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "sim" / "models", copy)
        path = path[len("sim/models/"):]
        environment["SHELL_TEST_MODELS"] = str(copy)
    else:
        copy = WORK / name / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "rtl", copy)
        environment["SHELL_TEST_RTL"] = str(copy)
    text = (copy / path).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{name}: the text to change is not found once in {path}")
    (copy / path).write_text(text.replace(original, faulty))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-n", "4", "-p", "no:cacheprovider"]
                            + tests.split(), cwd=ROOT, env=environment, capture_output=True, text=True)
    caught = result.returncode != 0
    summary = [line for line in result.stdout.splitlines() if " failed" in line or " passed" in line]
    built = "build of" not in result.stdout
    print(f"{name}: {'caught' if caught and built else 'NOT CAUGHT'} ({summary[-1] if summary else 'no summary'})")
    shown = 0
    for line in result.stdout.splitlines():
        if line.startswith("FAILED"):
            print("   ", line.strip()[:150])
        elif line.lstrip().startswith(("E       assert", "E       Assertion", "E           ERROR")) and shown < 3:
            print("   ", line.strip()[:150])
            shown += 1
    caught = caught and built
    return caught


if __name__ == "__main__":
    names = sys.argv[1:] or list(MUTANTS)
    missed = [name for name in names if not plant(name)]
    sys.exit(1 if missed else 0)
