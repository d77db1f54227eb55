import math

import numpy as np

from stimulus import LINE_PIXELS

SUBSAMPLES = 8
BACKGROUND = 30
COPPER = 220


def bounding_range(low, high, limit):
    first = max(int(math.floor(low + 0.5)), 0)
    last = min(int(math.ceil(high - 0.5)), limit - 1)
    return first, last


class Rectangle:
    """Axis-aligned copper from x0 to x1 and y0 to y1; pixel x covers x - 0.5 to x + 0.5."""

    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def paint(self, coverage):
        lines, columns = coverage.shape
        first_x, last_x = bounding_range(self.x0, self.x1, columns)
        first_y, last_y = bounding_range(self.y0, self.y1, lines)
        if first_x > last_x or first_y > last_y:
            return
        x = np.arange(first_x, last_x + 1, dtype=float)
        y = np.arange(first_y, last_y + 1, dtype=float)
        along_x = np.clip(np.minimum(x + 0.5, self.x1) - np.maximum(x - 0.5, self.x0), 0.0, 1.0)
        along_y = np.clip(np.minimum(y + 0.5, self.y1) - np.maximum(y - 0.5, self.y0), 0.0, 1.0)
        area = np.outer(along_y, along_x)
        window = coverage[first_y:last_y + 1, first_x:last_x + 1]
        np.maximum(window, area, out=window)


class SampledShape:
    """A shape drawn by 8 x 8 samples per pixel inside its bounding box."""

    def bounds(self):
        raise NotImplementedError

    def inside(self, x, y):
        raise NotImplementedError

    def paint(self, coverage):
        lines, columns = coverage.shape
        low_x, low_y, high_x, high_y = self.bounds()
        first_x, last_x = bounding_range(low_x, high_x, columns)
        first_y, last_y = bounding_range(low_y, high_y, lines)
        if first_x > last_x or first_y > last_y:
            return
        offsets = (np.arange(SUBSAMPLES) + 0.5) / SUBSAMPLES - 0.5
        sample_x = (np.arange(first_x, last_x + 1)[:, None] + offsets[None, :]).ravel()
        sample_y = (np.arange(first_y, last_y + 1)[:, None] + offsets[None, :]).ravel()
        grid_x, grid_y = np.meshgrid(sample_x, sample_y)
        hits = self.inside(grid_x, grid_y).astype(float)
        height = last_y - first_y + 1
        width = last_x - first_x + 1
        area = hits.reshape(height, SUBSAMPLES, width, SUBSAMPLES).mean(axis=(1, 3))
        window = coverage[first_y:last_y + 1, first_x:last_x + 1]
        np.maximum(window, area, out=window)


class Disc(SampledShape):
    def __init__(self, centre_x, centre_y, radius):
        self.centre_x, self.centre_y, self.radius = centre_x, centre_y, radius

    def bounds(self):
        return (self.centre_x - self.radius, self.centre_y - self.radius,
                self.centre_x + self.radius, self.centre_y + self.radius)

    def inside(self, x, y):
        return (x - self.centre_x) ** 2 + (y - self.centre_y) ** 2 <= self.radius ** 2


class Polygon(SampledShape):
    """A convex polygon, vertices in either winding."""

    def __init__(self, vertices):
        self.vertices = [(float(x), float(y)) for x, y in vertices]

    def bounds(self):
        xs = [x for x, _ in self.vertices]
        ys = [y for _, y in self.vertices]
        return min(xs), min(ys), max(xs), max(ys)

    def inside(self, x, y):
        positive = np.ones(x.shape, dtype=bool)
        negative = np.ones(x.shape, dtype=bool)
        count = len(self.vertices)
        for index in range(count):
            ax, ay = self.vertices[index]
            bx, by = self.vertices[(index + 1) % count]
            side = (bx - ax) * (y - ay) - (by - ay) * (x - ax)
            positive &= side >= 0
            negative &= side <= 0
        return positive | negative


def trace(x0, y0, x1, y1, width):
    """A straight trace of the given perpendicular width along its centre line, with square ends."""
    length = math.hypot(x1 - x0, y1 - y0)
    normal_x = -(y1 - y0) / length * width / 2
    normal_y = (x1 - x0) / length * width / 2
    return Polygon([(x0 + normal_x, y0 + normal_y), (x1 + normal_x, y1 + normal_y),
                    (x1 - normal_x, y1 - normal_y), (x0 - normal_x, y0 - normal_y)])


def render(shapes, lines, background=BACKGROUND, copper=COPPER):
    """Pixel values of a frame of the given number of lines."""
    coverage = np.zeros((lines, LINE_PIXELS), dtype=float)
    for shape in shapes:
        shape.paint(coverage)
    return np.rint(background + (copper - background) * coverage).astype(np.uint8)
