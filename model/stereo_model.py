"""Bit-exact reference model of stereo_occ, one frame at a time."""

from typing import NamedTuple

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

VISIBLE = 0
OCCLUDED = 1
DISOCCLUDED = 2
HOLE = 255

# Census bit k belongs to the k-th neighbour in raster order, so bit 0 is
# (x - 2, y - 2) and bit 23 is (x + 2, y + 2).
NEIGHBOURS = [(i, j) for j in range(-2, 3) for i in range(-2, 3) if (i, j) != (0, 0)]


class FrameResult(NamedTuple):
    disp_left: np.ndarray
    class_left: np.ndarray
    disp_right: np.ndarray
    class_right: np.ndarray
    counts: tuple


def census(luma):
    height, width = luma.shape
    centre = luma.astype(np.int16)

    # Outside neighbours are padded with 256, which is never less than a
    # centre, so their bits come out 0 as for an equal neighbour.
    padded = np.pad(centre, 2, constant_values=256)

    words = np.zeros((height, width), np.uint32)
    for bit, (i, j) in enumerate(NEIGHBOURS):
        neighbour = padded[2 + j:2 + j + height, 2 + i:2 + i + width]
        words |= (neighbour < centre).astype(np.uint32) << np.uint32(bit)
    return words


def hamming(a, b):
    return np.bitwise_count(a ^ b).astype(np.uint8)


def costs_lr(census_left, census_right, disp_range):
    height, width = census_left.shape
    padded = np.pad(census_right, ((0, 0), (disp_range - 1, 0)))
    partner = sliding_window_view(padded, disp_range, axis=1)[:, :, ::-1]
    exists = np.arange(width)[:, None] - np.arange(disp_range) >= 0
    return hamming(census_left[:, :, None], partner), exists


def costs_rl(census_left, census_right, disp_range):
    height, width = census_right.shape
    padded = np.pad(census_left, ((0, 0), (0, disp_range - 1)))
    partner = sliding_window_view(padded, disp_range, axis=1)
    exists = np.arange(width)[:, None] + np.arange(disp_range) <= width - 1
    return hamming(census_right[:, :, None], partner), exists


def aggregate(cost, exists):
    width = cost.shape[1]
    terms = np.where(exists, cost, 0).astype(np.uint16)
    padded = np.pad(terms, ((0, 0), (2, 2), (0, 0)))
    return sum(padded[:, i:i + width] for i in range(5))


def winner(total, exists):
    # argmin takes the first of equal minima, which is the smaller d.
    masked = np.where(exists, total, np.iinfo(np.uint16).max)
    return np.argmin(masked, axis=-1).astype(np.uint8)


def disparities(left, right, disp_range):
    census_left = census(left)
    census_right = census(right)
    disp_left = np.zeros(left.shape, np.uint8)
    disp_right = np.zeros(left.shape, np.uint8)

    # One row at a time keeps the cost arrays at W x D, even for a whole 4K frame.
    for y in range(left.shape[0]):
        row_left = census_left[y:y + 1]
        row_right = census_right[y:y + 1]

        cost, exists = costs_lr(row_left, row_right, disp_range)
        disp_left[y] = winner(aggregate(cost, exists), exists)[0]

        cost, exists = costs_rl(row_left, row_right, disp_range)
        disp_right[y] = winner(aggregate(cost, exists), exists)[0]
    return disp_left, disp_right


def scatter_nearest(disparity, target):
    height, width = disparity.shape
    if np.any(target < 0) or np.any(target >= width):
        raise ValueError("a disparity lands outside its row")

    warped = np.full(height * width, -1, np.int16)
    index = (np.arange(height)[:, None] * width + target).ravel()
    np.maximum.at(warped, index, disparity.ravel().astype(np.int16))
    warped[warped < 0] = HOLE
    return warped.reshape(height, width).astype(np.uint8)


def warp_to_right(disp_left):
    columns = np.arange(disp_left.shape[1])
    return scatter_nearest(disp_left, columns - disp_left.astype(np.int32))


def warp_to_left(disp_right):
    columns = np.arange(disp_right.shape[1])
    return scatter_nearest(disp_right, columns + disp_right.astype(np.int32))


def classify(own, warped, threshold):
    difference = np.abs(own.astype(np.int16) - warped.astype(np.int16))
    matched = np.where(difference > threshold, OCCLUDED, VISIBLE)
    return np.where(warped == HOLE, DISOCCLUDED, matched).astype(np.uint8)


def classes(disp_left, disp_right, thresholds):
    class_left = classify(disp_left, warp_to_left(disp_right), thresholds[0])
    class_right = classify(disp_right, warp_to_right(disp_left), thresholds[1])
    return class_left, class_right


def median3x3(values):
    height, width = values.shape
    padded = np.pad(values, 1, mode="edge")
    window = np.stack([padded[j:j + height, i:i + width] for j in range(3) for i in range(3)])
    return np.sort(window, axis=0)[4]


def counts(labels):
    return int(np.count_nonzero(labels == OCCLUDED)), int(np.count_nonzero(labels == DISOCCLUDED))


def started_rows(luma, width, taken):
    """Rows of a frame ended after `taken` pairs, the partial row padded with 0."""
    rows = -(-taken // width)
    stream = np.zeros(rows * width, np.uint8)
    stream[:taken] = luma.ravel()[:taken]
    return stream.reshape(rows, width)


def latency_limit(width, disp_range):
    return 3 * width + 2 * disp_range + 40


def frame(left, right, W, H, thresholds, D, taken=None):
    left = np.asarray(left, np.uint8)
    right = np.asarray(right, np.uint8)
    if left.shape != (H, W) or right.shape != (H, W):
        raise ValueError(f"views must be {H} x {W} (rows x columns)")
    if taken is not None:
        if not 0 <= taken < W * H:
            raise ValueError("an early frame_sync must come before the last pair")
        left = started_rows(left, W, taken)
        right = started_rows(right, W, taken)

    if left.shape[0] == 0:
        empty = np.zeros((0, W), np.uint8)
        return FrameResult(empty, empty, empty, empty, (0, 0, 0, 0))

    disp_left, disp_right = disparities(left, right, D)
    class_left, class_right = classes(disp_left, disp_right, thresholds)
    outputs = [median3x3(values) for values in (disp_left, class_left, disp_right, class_right)]
    return FrameResult(*outputs, counts(outputs[1]) + counts(outputs[3]))
