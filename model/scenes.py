"""Synthetic stereo scenes built from fronto-parallel planes."""

from dataclasses import dataclass

import numpy as np


@dataclass
class Plane:
    start: int
    stop: int
    disparity: int
    texture: np.ndarray


class Draw:
    # Draw from PCG64's raw stream, which NumPy keeps stable across releases,
    # so the vectors do not change with the NumPy version.
    def __init__(self, seed):
        self.bits = np.random.PCG64(seed)

    def integer(self, low, high):
        return low + int(self.bits.random_raw() % (high - low + 1))

    def luma(self, shape):
        raw = self.bits.random_raw(int(np.prod(shape)))
        return (raw >> np.uint64(56)).astype(np.uint8).reshape(shape)


def render(planes, width, height):
    """Left and right views, where the nearest plane covering a pixel wins.

    A plane's texture is indexed by left-view column u, and the right view
    sees column u at x = u - d, so right(x) = left(x + d) on every plane.
    """
    views = []
    for view in ("left", "right"):
        luma = np.zeros((height, width), np.uint8)
        depth = np.full((height, width), -1)
        for plane in planes:
            u = np.arange(width) + (plane.disparity if view == "right" else 0)
            cover = ((u >= plane.start) & (u < plane.stop))[None, :] & (plane.disparity > depth)
            luma = np.where(cover, plane.texture[:, u], luma)
            depth = np.where(cover, plane.disparity, depth)
        views.append(luma)
    return views


# Textures

def noise(draw, height, extent):
    return draw.luma((height, extent))


def bars(draw, height, extent):
    row = np.zeros(extent, np.uint8)
    u = 0
    while u < extent:
        width = draw.integer(2, 12)
        row[u:u + width] = draw.integer(0, 255)
        u += width
    return np.tile(row, (height, 1))


def with_flat_patches(draw, texture, count):
    extent = texture.shape[1]
    for _ in range(count):
        start = draw.integer(0, extent - 40)
        texture[:, start:start + draw.integer(12, 40)] = draw.integer(0, 255)
    return texture


def ramp(height, extent, reverse=False):
    u = np.arange(extent)
    values = (u * 255) // (extent - 1)
    if reverse:
        values = 255 - values
    rows = np.minimum(values[None, :] + 3 * np.arange(height)[:, None], 255)
    return rows.astype(np.uint8)


# Scenes, each a list of planes

def near_limit(width, disp_range):
    # Keep most planes within a quarter row, so small frames keep an interior.
    return max(2, min(disp_range - 1, width // 4))


def planes(draw, width, height, disp_range):
    extent = width + disp_range
    scene = [Plane(0, extent, draw.integer(0, 3), noise(draw, height, extent))]
    start = 0
    while start < width:
        stop = start + draw.integer(width // 16, width // 5)
        if stop >= width - width // 16:
            stop = extent
        disparity = draw.integer(4, near_limit(width, disp_range))
        scene.append(Plane(start, stop, disparity, noise(draw, height, extent)))
        start = stop
    return scene


def occluder(draw, width, height, disp_range):
    extent = width + disp_range
    scene = [Plane(0, extent, draw.integer(1, 8), noise(draw, height, extent))]
    count = max(1, width // 640)
    slot = width // count
    for index in range(count):
        size = draw.integer(width // (10 * count), width // (5 * count)) + 16
        start = index * slot + draw.integer(0, slot - size)
        disparity = draw.integer(16, disp_range - 1 if count > 1 else near_limit(width, disp_range))
        scene.append(Plane(start, start + size, disparity, noise(draw, height, extent)))
    return scene


def borders(draw, width, height, disp_range):
    extent = width + disp_range
    scene = [Plane(0, extent, draw.integer(1, 8), noise(draw, height, extent))]
    size = draw.integer(width // 4, width // 3)
    disparity = draw.integer(8, min(size // 2, disp_range - 1))
    scene.append(Plane(0, size, disparity, noise(draw, height, extent)))
    size = draw.integer(width // 4, width // 3)
    disparity = draw.integer(disp_range // 2, disp_range - 1)
    scene.append(Plane(width - size, extent, disparity, noise(draw, height, extent)))
    return scene


def flat(draw, width, height, disp_range):
    extent = width + disp_range
    background = with_flat_patches(draw, noise(draw, height, extent), width // 40)
    scene = [Plane(0, extent, draw.integer(1, 8), background)]
    size = draw.integer(width // 8, width // 5)
    start = draw.integer(0, width - size)
    level = np.full((height, extent), draw.integer(0, 255), np.uint8)
    scene.append(Plane(start, start + size, draw.integer(12, near_limit(width, disp_range)), level))
    return scene


def edges(draw, width, height, disp_range):
    extent = width + disp_range
    scene = [Plane(0, extent, draw.integer(1, 8), bars(draw, height, extent))]
    size = draw.integer(width // 8, width // 4)
    start = draw.integer(0, width - size)
    disparity = draw.integer(12, near_limit(width, disp_range))
    scene.append(Plane(start, start + size, disparity, bars(draw, height, extent)))
    return scene


def luma_ramp(draw, width, height, disp_range):
    extent = width + disp_range
    scene = [Plane(0, extent, draw.integer(1, 8), ramp(height, extent))]
    size = draw.integer(width // 8, width // 4)
    start = draw.integer(0, width - size)
    disparity = draw.integer(12, near_limit(width, disp_range))
    scene.append(Plane(start, start + size, disparity, ramp(height, extent, reverse=True)))
    return scene


SCENES = {
    "planes": planes,
    "occluder": occluder,
    "borders": borders,
    "flat": flat,
    "edges": edges,
    "ramp": luma_ramp,
}


def scene(name, seed, width, height, disp_range):
    """Left and right luma of a whole frame, each height x width."""
    draw = Draw(seed)
    if name == "noise":
        return draw.luma((height, width)), draw.luma((height, width))
    return render(SCENES[name](draw, width, height, disp_range), width, height)


SCENE_NAMES = sorted([*SCENES, "noise"])
