import argparse
import sys

from netlist import CellModels


def main():
    parser = argparse.ArgumentParser(description="cell models of the low and super-low Vt, each built on its regular-Vt model")
    parser.add_argument("cell_models")
    parser.add_argument("output")
    args = parser.parse_args()

    models = CellModels(args.cell_models)
    with open(args.output, "w") as output:
        for base in sorted(models.headers):
            ports = models.headers[base]
            connections = ", ".join(f".{port}({port})" for port in ports)
            for vt in ("L", "SL"):
                output.write(f"module {base}_ASAP7_75t_{vt} ({', '.join(ports)});\n")
                if models.outputs[base]:
                    output.write(f"  output {', '.join(sorted(models.outputs[base]))};\n")
                if models.inputs[base]:
                    output.write(f"  input {', '.join(sorted(models.inputs[base]))};\n")
                output.write(f"  {base}_ASAP7_75t_R regular_vt ({connections});\n")
                output.write("endmodule\n\n")
    print(f"cell models: {2 * len(models.headers)} low and super-low Vt cells on {len(models.headers)} regular-Vt models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
