"""Prints the simulator arguments of a case: its register values, read as the model reads them."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import trt  # noqa: E402


def main(case, dump):
    _, config = trt.load_case(case)
    print('+dir=%s +skip_enable=%d +skip_distance=%d +rate_ratio=%d +residual_level=%d '
          '+picture_level=%d' % (dump, config.skip_enable, config.skip_distance, config.rate_ratio,
                                 config.residual_level, config.picture_level))


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
