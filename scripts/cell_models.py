import argparse
import re
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

THRESHOLDS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="gather the kit's cell models for every threshold voltage")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    missing = [name for name in MODEL_FILES if not (kit / name).is_file()]
    if missing:
        sys.exit(f"cell models missing in {kit}: {', '.join(missing)}")

    # The kit models the RVT cells only. The LVT and SLVT cells share their function, so each model is
    # repeated under their names. The primitives are guarded by defines and are compiled once.
    suffix = re.compile(r"_ASAP7_75t_R\b")
    text = [(kit / name).read_text() for name in MODEL_FILES]
    with open(args.out, "w") as out:
        for threshold in THRESHOLDS:
            for body in text:
                out.write(suffix.sub(f"_ASAP7_75t_{threshold}", body))
                out.write("\n")

    count = sum(len(re.findall(r"^module ", body, re.M)) for body in text)
    print(f"{count} cell models, {count * len(THRESHOLDS)} with the LVT and SLVT names, in {args.out}")


if __name__ == "__main__":
    main()
