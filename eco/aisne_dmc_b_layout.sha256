b3a553f709909db65a54e6290dd90da19788e18489fee60ec3bbfb11c6e3099a  366597 cells, 31434 nets
