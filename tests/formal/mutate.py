import argparse
import shutil
import sys
from pathlib import Path

# MUTANTS
# Each one is the sign-off's mutant written as a source edit: the text must
# stand exactly once in the file, so an RTL change that moves it stops the run.
ANSWERED = "  assign answered       = {4{update_segment}} & reply_table;\n"

TICK_ADDRESS = "  assign address_tick     = input_address == 16'h003;\n"

CONFIG_PAYLOAD = "input_write ? input_config_data : register_value, 20'd0};\n"

BANK_VISIT = (
    "      end else begin\n"
    "        bank_enable[bank] = visit_grant && (visit_bank == 2'(bank));\n"
    "      end\n"
)


def held_row_address(bank):
    return BANK_VISIT.replace(
        "      end\n",
        f"        if (bank == {bank}) begin\n"
        "          bank_address[bank] = visit_held_row;\n"
        "        end\n"
        "      end\n",
    )


MUTANTS = {
    # update_segment stuck at 1 in bit 2 of the reply select
    "part_12": ("rtl/part/cee_part.sv", ANSWERED,
                ANSWERED.replace("{4{update_segment}}", "{update_segment, 1'b1, update_segment, update_segment}")),
    # the tick period decoded at the remote address, seen at the wheel within a few cycles of a write
    "part_tick_address": ("rtl/part/cee_part.sv", TICK_ADDRESS, TICK_ADDRESS.replace("16'h003", "16'h002")),
    # configuration entries keep the flag bits of their data, which breaks the reply lemmas
    "part_config_flags": ("rtl/part/cee_part.sv", CONFIG_PAYLOAD,
                          CONFIG_PAYLOAD.replace("20'd0}", "16'd0, input_flags}")),
    # bank 3 visit-write address condition stuck at 1
    "bitmap_29": ("rtl/part/cee_bitmap_ctrl.sv", BANK_VISIT, held_row_address(3)),
    # the same condition stuck at 1 in bank 0, whose visits follow a bank 3 visit of the row before
    "bitmap_29_bank_0": ("rtl/part/cee_bitmap_ctrl.sv", BANK_VISIT, held_row_address(0)),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=Path, help="folder for the mutated copy of rtl/")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    path, original, mutated = MUTANTS[arguments.mutant]

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    shutil.copytree(root / "rtl", arguments.output)

    target = arguments.output / Path(path).relative_to("rtl")
    text = target.read_text()
    count = text.count(original)
    if count != 1:
        print(f"mutate: FAIL, the text of {arguments.mutant} stands {count} times in {path}")
        return 1
    target.write_text(text.replace(original, mutated))
    print(f"mutate: {arguments.mutant} applied to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
