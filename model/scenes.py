import numpy as np

OVERSAMPLE = 8


class Texture:
    """Band-limited random texture that can be sampled at fractional columns.

    Each row is oversampled along x through its spectrum and then interpolated linearly, which keeps the
    interpolation error under 1% of the contrast for the frequencies that the Gabor filters pass.
    """

    def __init__(self, height, width, seed, blur=1.2, margin=96):
        rng = np.random.default_rng(seed)
        self.margin = margin
        period = 1 << int(np.ceil(np.log2(width + 2 * margin)))
        rows = height + 16
        noise = rng.standard_normal((rows, period))

        # low-pass in both directions
        fy = np.fft.fftfreq(rows)[:, None]
        fx = np.fft.fftfreq(period)[None, :]
        smooth = np.fft.ifft2(np.fft.fft2(noise) * np.exp(-2 * (np.pi * blur) ** 2 * (fx * fx + fy * fy))).real

        # oversample along x
        spectrum = np.fft.fft(smooth, axis=1)
        half = period // 2
        fine = np.zeros((rows, period * OVERSAMPLE), dtype=complex)
        fine[:, :half] = spectrum[:, :half]
        fine[:, -half:] = spectrum[:, -half:]
        fine = np.fft.ifft(fine, axis=1).real * OVERSAMPLE
        self.fine = fine[8:8 + height] / fine.std()
        self.length = period * OVERSAMPLE

    def sample(self, columns):
        """Texture at fractional columns, one row of the texture per row of columns."""
        position = (np.asarray(columns, dtype=float) + self.margin) * OVERSAMPLE
        index = np.floor(position).astype(np.int64)
        fraction = position - index
        rows = np.arange(position.shape[0])[:, None]
        low = self.fine[rows, index % self.length]
        high = self.fine[rows, (index + 1) % self.length]
        return low * (1 - fraction) + high * fraction


def to_pixels(values):
    return np.clip(np.rint(values), 0, 255).astype(np.int64)


def stereo_pair(texture, disparity, contrast=40.0, gain=None, mean=128.0):
    """Left and right images with R(x) = L(x + d), d given per pixel (or as one number) in pixels.

    gain, if given, is a function of the texture column that scales the contrast, so a low-contrast patch moves
    with the texture.
    """
    height = texture.fine.shape[0]
    width = np.shape(disparity)[-1] if np.ndim(disparity) else None
    if width is None:
        raise ValueError("give the disparity as an array of the frame's shape")
    columns = np.broadcast_to(np.arange(width, dtype=float), (height, width))
    shifted = columns + np.broadcast_to(disparity, (height, width))

    def render(where):
        level = texture.sample(where)
        if gain is not None:
            level = level * gain(where)
        return to_pixels(mean + contrast * level)

    return render(columns), render(shifted)


def constant_pair(texture, width, shift, **options):
    height = texture.fine.shape[0]
    return stereo_pair(texture, np.full((height, width), float(shift)), **options)
