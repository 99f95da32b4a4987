#!/usr/bin/env python3
"""Lists the OUT_SHIFT register writes of test cases, as the model's packet parser reads them."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import sfb_model as model


class Listener(model.Model):
    """The model with every configuration write that its parser forms kept, discarded ones too."""

    def __init__(self, stimulus):
        super().__init__(stimulus)
        self.writes = []

    def _parse(self, beat, k, now, discard):
        address = self.parser_address if self.parser_remaining else None
        super()._parse(beat, k, now, discard)
        if beat.kind & 0x10 and address is not None:
            self.writes.append((beat.index, address, beat.data))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stims", nargs="+", type=pathlib.Path)
    parser.add_argument("--bit", type=int, default=3, help="data bit that no write may set")
    args = parser.parse_args()

    found = 0
    for path in args.stims:
        listener = Listener(model.read_stimulus(path))
        listener.run()
        writes = [data for _, address, data in listener.writes if address == model.REG_OUT_SHIFT]
        with_bit = [data for data in writes if data >> args.bit & 1]
        found += len(with_bit)
        print(f"{path.stem}: {len(listener.accepted)} of {len(listener.stim.beats)} beats parsed, "
              f"{len(writes)} writes to 0x{model.REG_OUT_SHIFT:04x} ({' '.join(f'{data:#x}' for data in writes) or 'none'}), "
              f"{len(with_bit)} with bit {args.bit} set")
    verdict = "PASS" if found == 0 else "FAIL"
    print(f"out_shift_writes: {verdict}, {found} writes set bit {args.bit} in {len(args.stims)} cases")
    return 0 if found == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
