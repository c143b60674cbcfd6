# Nets that ECO 2's repair routes again: both nets of each corner-spacing
# pair that sign-off's routing check found on run r34's database (run r35)
net4633
net4632
eco1_n9797
eco2_n9813
