#!/usr/bin/env python3
import sys
import tomllib


def read_sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources")
    if not sources:
        sys.exit(f"FAIL {path}: no [power] sources")
    return sources


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sources.py GENERATED CONFIGURATION")
    generated_path, config_path = sys.argv[1:]
    generated = read_sources(generated_path)
    config = read_sources(config_path)
    failed = False
    for net in sorted(set(generated) | set(config)):
        built = generated.get(net, [])
        copied = config.get(net, [])
        if built == copied:
            print(f"pass {config_path} {net}: {len(copied)} points equal to {generated_path}")
            continue
        failed = True
        missing = [point for point in built if point not in copied]
        extra = [point for point in copied if point not in built]
        print(f"FAIL {config_path} {net}: {len(copied)} points against {len(built)} generated; "
              f"{len(missing)} missing, {len(extra)} not generated")
        for point in (missing + extra)[:5]:
            print(f"  {point}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
