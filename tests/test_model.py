"""Hand-worked cases for the reference model and the vector writer."""

import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import scenes  # noqa: E402
import stereo_model as model  # noqa: E402


def texture(seed, height, width):
    raw = np.random.PCG64(seed).random_raw(height * width)
    return (raw >> np.uint64(56)).astype(np.uint8).reshape(height, width)


# Census

PATCH = np.array([[10, 20, 30, 40],
                  [50, 60, 70, 80],
                  [90, 15, 25, 60]], np.uint8)


def test_census_inside_patch():
    # Centre 60 at (1, 1). Set: bits 6 to 9 (row above), 11 (50 on the left),
    # 16 and 17 (15 and 25 below). The 60 below right is equal, so bit 18 is 0,
    # and every neighbour in column -1 or rows -1 and 3 is outside.
    assert model.census(PATCH)[1, 1] == 0x30BC0


def test_census_corner():
    # Centre 40 at (3, 0). Only 20 and 30 on its left (bits 10 and 11) and
    # 15 and 25 two rows down (bits 19 and 20) are inside and smaller.
    assert model.census(PATCH)[0, 3] == 0x180C00


def test_hamming():
    assert model.hamming(np.uint32(0xFFFFFF), np.uint32(0)) == 24
    assert model.hamming(np.uint32(0b1011), np.uint32(0b0110)) == 3


# Costs, aggregation and winner

def test_candidates_that_exist():
    census_row = np.zeros((1, 6), np.uint32)
    _, exists = model.costs_lr(census_row, census_row, 4)
    assert exists[0].tolist() == [True, False, False, False]
    assert exists[2].tolist() == [True, True, True, False]
    _, exists = model.costs_rl(census_row, census_row, 4)
    assert exists[5].tolist() == [True, False, False, False]
    assert exists[3].tolist() == [True, True, True, False]


def test_aggregation_terms_outside_count_zero():
    cost = np.array([[[1, 9], [2, 5], [3, 6], [4, 7]]], np.uint8)
    exists = np.array([[True, False], [True, True], [True, True], [True, True]])
    total = model.aggregate(cost, exists)
    assert total[0, :, 0].tolist() == [6, 10, 10, 9]
    assert total[0, :, 1].tolist() == [11, 18, 18, 18]


def test_tie_goes_to_smaller_disparity():
    total = np.array([[[5, 3, 3, 4]]], np.uint16)
    exists = np.ones((1, 4), bool)
    assert model.winner(total, exists)[0, 0] == 1


def test_winner_takes_only_existing_candidates():
    total = np.array([[[0, 2, 2]]], np.uint16)
    exists = np.array([[False, True, True]])
    assert model.winner(total, exists)[0, 0] == 1


def test_repeating_texture_ties_to_smallest_period_match():
    # A texture of period 4 shifted by 5 matches at d = 1, 5, 9 and 13 alike.
    left = np.tile(texture(3, 5, 4), (1, 30))[:, :64]
    right = np.tile(texture(3, 5, 4), (1, 30))[:, 5:69]
    disp_left, disp_right = model.disparities(left, right, 16)
    assert np.all(disp_left[:, 4:60] == 1)
    assert np.all(disp_right[:, 4:60] == 1)


def test_border_columns_have_only_disparity_zero():
    left = texture(4, 3, 32)
    right = texture(5, 3, 32)
    disp_left, disp_right = model.disparities(left, right, 16)
    assert disp_left[:, 0].tolist() == [0, 0, 0]
    assert disp_right[:, 31].tolist() == [0, 0, 0]


def test_plane_gives_its_disparity_and_visible():
    # right(x) = left(x + 7). Away from the borders every term of the true
    # candidate is 0, so columns 12 to 51 are 7 and visible in both views.
    scene = texture(6, 5, 80)
    left, right = scene[:, :64], scene[:, 7:71]
    result = model.frame(left, right, 64, 5, (2, 2), 16)
    assert np.all(result.disp_left[:, 12:52] == 7)
    assert np.all(result.disp_right[:, 12:52] == 7)
    assert np.all(result.class_left[:, 12:52] == 0)
    assert np.all(result.class_right[:, 12:52] == 0)


def test_near_plane_leaves_disoccluded_bands():
    # Background at d = 4, plane at d = 10 over left columns 41 to 80. Left
    # columns 35 to 40 are hidden in the right view, and right columns 71 to
    # 76 are hidden in the left view. We check the bands one column in from
    # each end, and visible pixels six columns away from every edge, since
    # the census and the aggregation straddle the edges.
    planes = [scenes.Plane(0, 200, 4, texture(3, 5, 200)),
              scenes.Plane(41, 81, 10, texture(103, 5, 200))]
    left, right = scenes.render(planes, 96, 5)
    assert np.array_equal(right[:, 31:71], left[:, 41:81])

    result = model.frame(left, right, 96, 5, (2, 2), 16)
    assert np.all(result.class_left[:, 36:40] == 2)
    assert np.all(result.class_left[:, 8:29] == 0)
    assert np.all(result.class_left[:, 47:75] == 0)
    assert np.all(result.class_right[:, 72:76] == 2)
    assert np.all(result.class_right[:, 8:25] == 0)
    assert np.all(result.class_right[:, 37:65] == 0)


def test_flat_frame_is_all_ties_and_visible():
    flat = np.full((3, 32), 50, np.uint8)
    result = model.frame(flat, flat, 32, 3, (0, 0), 16)
    assert not result.disp_left.any() and not result.disp_right.any()
    assert not result.class_left.any() and not result.class_right.any()
    assert result.counts == (0, 0, 0, 0)


# Warp and classification

def test_warp_to_right_nearer_wins_and_holes():
    disp_left = np.array([[0, 0, 2, 3, 0, 0]], np.uint8)
    assert model.warp_to_right(disp_left).tolist() == [[3, 0, 255, 255, 0, 0]]


def test_warp_to_left_nearer_wins_and_holes():
    # Columns 2 (d = 1) and 3 (d = 0) both land on 3, the first one nearer.
    disp_right = np.array([[2, 0, 1, 0, 0, 0]], np.uint8)
    assert model.warp_to_left(disp_right).tolist() == [[255, 0, 2, 1, 0, 0]]


def test_classification_thresholds():
    own = np.array([10, 10, 5, 10, 0], np.uint8)
    warped = np.array([8, 7, 7, 255, 0], np.uint8)
    assert model.classify(own, warped, 2).tolist() == [0, 1, 0, 2, 0]
    assert model.classify(own, warped, 3).tolist() == [0, 0, 0, 2, 0]
    assert model.classify(own, warped, 0).tolist() == [1, 1, 1, 2, 0]


def test_thresholds_apply_to_their_own_view():
    # Left column 3 differs from WL by 3 and right column 0 from WR by 3.
    disp_left = np.array([[0, 0, 0, 0]], np.uint8)
    disp_right = np.array([[3, 0, 0, 0]], np.uint8)
    class_left, class_right = model.classes(disp_left, disp_right, (2, 5))
    assert class_left.tolist() == [[2, 0, 0, 1]]
    assert class_right.tolist() == [[0, 0, 0, 0]]
    class_left, class_right = model.classes(disp_left, disp_right, (5, 2))
    assert class_left.tolist() == [[2, 0, 0, 0]]
    assert class_right.tolist() == [[1, 0, 0, 0]]


# Median

def test_median_edge_replication():
    values = np.array([[9, 8, 5],
                       [1, 0, 7],
                       [3, 6, 2]], np.uint8)
    median = model.median3x3(values)
    assert median[0, 0] == 8
    assert median[0, 2] == 5
    assert median[2, 2] == 2
    assert median[1, 1] == 5


def test_median_keeps_a_class_in_the_corner():
    classes = np.array([[2, 0, 0],
                        [2, 1, 0],
                        [0, 0, 0]], np.uint8)
    assert model.median3x3(classes)[0, 0] == 2


def test_median_of_a_single_row():
    assert model.median3x3(np.array([[3, 9, 1, 4]], np.uint8)).tolist() == [[3, 3, 4, 4]]


# Frames and counts

def test_early_frame_padding():
    luma = np.arange(1, 13, dtype=np.uint8).reshape(3, 4)
    assert model.started_rows(luma, 4, 6).tolist() == [[1, 2, 3, 4], [5, 6, 0, 0]]
    assert model.started_rows(luma, 4, 4).tolist() == [[1, 2, 3, 4]]
    assert model.started_rows(luma, 4, 0).shape == (0, 4)


def test_early_frame_output_size():
    left, right = texture(7, 8, 256), texture(8, 8, 256)
    result = model.frame(left, right, 256, 8, (2, 2), 128, taken=1000)
    assert result.disp_left.shape == (4, 256)
    assert result.class_right.shape == (4, 256)


def test_frame_without_rows():
    left = texture(9, 8, 256)
    result = model.frame(left, left, 256, 8, (2, 2), 128, taken=0)
    assert result.disp_left.size == 0 and result.class_right.size == 0
    assert result.counts == (0, 0, 0, 0)


def test_sync_on_the_last_pair_is_not_early():
    left = texture(10, 2, 256)
    with pytest.raises(ValueError):
        model.frame(left, left, 256, 2, (2, 2), 128, taken=512)


def test_counts():
    classes = np.array([[0, 1, 2], [2, 2, 1]], np.uint8)
    assert model.counts(classes) == (2, 3)


def test_latency_limit():
    assert model.latency_limit(3840, 128) == 11816


# Vector files

VECTOR_CASES = [
    {"name": "early", "scene": "occluder", "seed": 5, "W": 256, "H": 8, "TL": 2, "TR": 3, "taken": 1000},
    {"name": "full", "scene": "noise", "seed": 6, "W": 256, "H": 2, "TL": 1, "TR": 1, "taken": None},
]


def write_vectors(folder, cases):
    path = folder / "frames.json"
    path.write_text(json.dumps(cases))
    command = [sys.executable, str(REPOSITORY / "model" / "vectors.py"), str(path), str(folder / "out"),
               "--disp-range", "128"]
    return subprocess.run(command, capture_output=True, text=True)


def test_vector_file_format(tmp_path):
    assert write_vectors(tmp_path, VECTOR_CASES).returncode == 0
    lines = (tmp_path / "out" / "early.txt").read_text().splitlines()
    assert lines[0].startswith("# generated by model/vectors.py from ")
    assert lines[0].endswith("(frame early); do not edit")

    header = [int(field) for field in lines[1].split()]
    assert header[:7] == [256, 8, 2, 3, 128, 1000, 1024]
    assert len(lines) == 2 + 1000 + 1024
    assert all(re.fullmatch(r"[0-9a-f]{2} [0-9a-f]{2}", line) for line in lines[2:1002])

    outputs = [line.split() for line in lines[1002:]]
    assert all(re.fullmatch(r"[0-9a-f]{2} [0-2] [0-9a-f]{2} [0-2]", line) for line in lines[1002:])
    class_left = [fields[1] for fields in outputs]
    class_right = [fields[3] for fields in outputs]
    assert header[7:] == [class_left.count("1"), class_left.count("2"),
                          class_right.count("1"), class_right.count("2")]


def test_vector_files_repeat_exactly(tmp_path):
    assert write_vectors(tmp_path, VECTOR_CASES).returncode == 0
    first = [(tmp_path / "out" / f"{name}.txt").read_bytes() for name in ("early", "full")]
    assert write_vectors(tmp_path, VECTOR_CASES).returncode == 0
    second = [(tmp_path / "out" / f"{name}.txt").read_bytes() for name in ("early", "full")]
    assert first == second


@pytest.mark.parametrize("key, value", [("W", 100), ("H", 0), ("TL", 256), ("taken", 2048), ("scene", "sky")])
def test_vector_writer_rejects_bad_entries(tmp_path, key, value):
    case = dict(VECTOR_CASES[0], **{key: value})
    run = write_vectors(tmp_path, [case])
    assert run.returncode != 0
    assert "frame early" in run.stderr
