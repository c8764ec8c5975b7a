# A copy of held net _00002_'s M3 wire added to touched net _00001_, a
# short that the rule check must report.
/^    - _00001_ /,/;$/ s/^\(      + ROUTED .*\)$/\1\n      NEW M3 ( 146781 127452 ) ( * 127644 )/
