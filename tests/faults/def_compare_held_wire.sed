# Four changes that the DEF compare must name: a held net's M4 wire made
# longer, a held net's M2 wire made shorter, and a via of touched net
# _00001_ lifted to V3, a held layer, and a filler moved by one site.
/^    - _00002_ /,/;$/ s/NEW M4 ( 146205 127644 ) ( 146781 \* )/NEW M4 ( 146205 127644 ) ( 146799 * )/
/^    - _00003_ /,/;$/ s/NEW M2 ( 155133 123435 ) ( 155169 \* )/NEW M2 ( 155133 123435 ) ( 155151 * )/
/^    - _00001_ /,/;$/ s/NEW M2 ( 152793 129105 ) VIA23/NEW M3 ( 152793 129105 ) VIA34/
/^    - ECO_FILLER_0_1535 / s/( 83430 540 )/( 83484 540 )/
