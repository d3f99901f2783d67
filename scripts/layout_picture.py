import pathlib
import shlex
import shutil
import subprocess
import tempfile

BACKGROUND = (236, 236, 236)
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


def read_plan(path):
    """die, spine, strap sizes, partitions and macros of a plan.tcl written by scripts/floorplan.py"""
    plan = {"partitions": [], "macros": []}
    for line in pathlib.Path(path).read_text().splitlines():
        words = shlex.split(line.replace("{", " ").replace("}", " "))
        if len(words) < 3:
            continue
        if words[0] == "set" and words[1].startswith("plan_") and words[1] not in ("plan_partitions", "plan_macros"):
            plan[words[1][5:]] = [float(value) for value in words[2:]]
        elif words[0] == "lappend" and words[1] in ("plan_partitions", "plan_macros"):
            fields = dict(zip(words[2::2], words[3::2]))
            plan[words[1][5:]].append(fields)
    if "die" not in plan:
        raise ValueError(f"{path} has no plan_die")
    return plan


class Picture:
    """a raster of the die, y up, with outlines and labels drawn over it by ImageMagick"""

    def __init__(self, die, width_px, caption_lines=0):
        self.left, self.bottom, right, top = die
        self.scale = width_px / (right - self.left)
        self.width = width_px
        self.height = round((top - self.bottom) * self.scale)
        self.caption = 15 * caption_lines + (8 if caption_lines else 0)
        self.pixels = bytearray(bytes(BACKGROUND) * self.width * self.height)
        self.draw = []

    def point(self, x, y):
        return (x - self.left) * self.scale, self.height - (y - self.bottom) * self.scale

    def fill(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            start = 3 * (row * self.width + column)
            self.pixels[start:start + 3] = bytes(colour)

    def fill_box(self, box, colour):
        x0, y0 = self.point(box[0], box[3])
        x1, y1 = self.point(box[2], box[1])
        for row in range(int(y0), int(y1) + 1):
            for column in range(int(x0), int(x1) + 1):
                self.fill(column, row, colour)

    def box(self, box, stroke="black", fill="none", width=1):
        x0, y0 = self.point(box[0], box[3])
        x1, y1 = self.point(box[2], box[1])
        self.draw += ["-fill", fill, "-stroke", stroke, "-strokewidth", str(width),
                      "-draw", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]

    def circle(self, x, y, radius_px, stroke="black", fill="none", width=2):
        cx, cy = self.point(x, y)
        self.draw += ["-fill", fill, "-stroke", stroke, "-strokewidth", str(width),
                      "-draw", f"circle {cx:.1f},{cy:.1f} {cx + radius_px:.1f},{cy:.1f}"]

    def text(self, x, y, words, colour="black", size=11):
        cx, cy = self.point(x, y)
        self.label(cx, cy, words, colour, size)

    def label(self, left_px, top_px, words, colour="black", size=11):
        self.draw += ["-stroke", "none", "-fill", colour, "-pointsize", str(size),
                      "-annotate", f"+{left_px:.0f}+{top_px:.0f}", words]

    def caption_line(self, index, words):
        self.label(6, self.height + 5 + 15 * index, words, size=11)

    def save(self, path):
        magick = shutil.which("magick") or shutil.which("convert")
        if not magick:
            raise RuntimeError("ImageMagick is not installed")
        font = ["-font", FONT] if pathlib.Path(FONT).is_file() else []
        path = pathlib.Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory() as folder:
            raster = pathlib.Path(folder) / "raster.ppm"
            raster.write_bytes(f"P6 {self.width} {self.height} 255\n".encode() + bytes(self.pixels))
            command = [magick, str(raster), "-background", "white", "-gravity", "north", "-extent",
                       f"{self.width}x{self.height + self.caption}", "-gravity", "northwest", *font, *self.draw,
                       "-strip", "+dither", "-colors", "64", str(path)]
            subprocess.run(command, check=True)
