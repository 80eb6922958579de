# ============================================================================
# weyburn_rcx_eco1.frozen.toml  Release 1.0 layout that ECO 1 keeps
# ============================================================================
# Written by make eco_frozen (flow/eco1/eco1.mk) from the cells that
# flow/eco1/eco.tcl removes.

[frozen]
start  = "build/weyburn_rcx/results/asap7/weyburn_rcx/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates of the release 1.0 read decode of apb_prdata[16:0] and apb_pslverr that drive nothing once the ECO cones feed those registers"
except = [
  "u_regs/_1902_",
  "u_regs/_1913_",
  "u_regs/_1914_",
  "u_regs/_1923_",
  "u_regs/_1925_",
  "u_regs/_1934_",
  "u_regs/_1935_",
  "u_regs/_1936_",
  "u_regs/_1938_",
  "u_regs/_1939_",
  "u_regs/_1941_",
  "u_regs/_1942_",
  "u_regs/_1944_",
  "u_regs/_1945_",
  "u_regs/_1950_",
  "u_regs/_1951_",
  "u_regs/_1952_",
  "u_regs/_1953_",
  "u_regs/_1954_",
  "u_regs/_1955_",
  "u_regs/_1956_",
  "u_regs/_1958_",
  "u_regs/_1960_",
  "u_regs/_1962_",
  "u_regs/_1963_",
  "u_regs/_1964_",
  "u_regs/_1965_",
  "u_regs/_1966_",
  "u_regs/_1967_",
  "u_regs/_1968_",
  "u_regs/_1969_",
  "u_regs/_1970_",
  "u_regs/_1971_",
  "u_regs/_1972_",
  "u_regs/_1977_",
  "u_regs/_1978_",
  "u_regs/_1979_",
  "u_regs/_1990_",
  "u_regs/_1991_",
  "u_regs/_1992_",
  "u_regs/_1993_",
  "u_regs/_1994_",
  "u_regs/_1997_",
  "u_regs/_1998_",
  "u_regs/_1999_",
  "u_regs/_2000_",
  "u_regs/_2001_",
  "u_regs/_2002_",
  "u_regs/_2003_",
  "u_regs/_2004_",
  "u_regs/_2005_",
  "u_regs/_2006_",
  "u_regs/_2007_",
  "u_regs/_2008_",
  "u_regs/_2009_",
  "u_regs/_2010_",
  "u_regs/_2011_",
  "u_regs/_2012_",
  "u_regs/_2013_",
  "u_regs/_2017_",
  "u_regs/_2018_",
  "u_regs/_2019_",
  "u_regs/_2021_",
  "u_regs/_2037_",
  "u_regs/_2040_",
  "u_regs/_2041_",
  "u_regs/_2042_",
  "u_regs/_2043_",
  "u_regs/_2044_",
  "u_regs/_2045_",
  "u_regs/_2048_",
  "u_regs/_2050_",
  "u_regs/_2055_",
  "u_regs/_2056_",
  "u_regs/_2057_",
  "u_regs/_2058_",
  "u_regs/_2059_",
  "u_regs/_2060_",
  "u_regs/_2061_",
  "u_regs/_2062_",
  "u_regs/_2063_",
  "u_regs/_2064_",
  "u_regs/_2069_",
  "u_regs/_2070_",
  "u_regs/_2071_",
  "u_regs/_2073_",
  "u_regs/_2074_",
  "u_regs/_2079_",
  "u_regs/_2080_",
  "u_regs/_2081_",
  "u_regs/_2082_",
  "u_regs/_2083_",
  "u_regs/_2084_",
  "u_regs/_2085_",
  "u_regs/_2086_",
  "u_regs/_2087_",
  "u_regs/_2088_",
  "u_regs/_2089_",
  "u_regs/_2090_",
  "u_regs/_2091_",
  "u_regs/_2092_",
  "u_regs/_2093_",
  "u_regs/_2094_",
  "u_regs/_2096_",
  "u_regs/_2097_",
  "u_regs/_2098_",
  "u_regs/_2099_",
  "u_regs/_2102_",
  "u_regs/_2103_",
  "u_regs/_2104_",
  "u_regs/_2105_",
  "u_regs/_2106_",
  "u_regs/_2107_",
  "u_regs/_2108_",
  "u_regs/_2110_",
  "u_regs/_2113_",
  "u_regs/_2114_",
  "u_regs/_2115_",
  "u_regs/_2116_",
  "u_regs/_2117_",
  "u_regs/_2118_",
  "u_regs/_2119_",
  "u_regs/_2124_",
  "u_regs/_2125_",
  "u_regs/_2126_",
  "u_regs/_2127_",
  "u_regs/_2128_",
  "u_regs/_2129_",
  "u_regs/_2130_",
  "u_regs/_2131_",
  "u_regs/_2134_",
  "u_regs/_2135_",
  "u_regs/_2136_",
  "u_regs/_2137_",
  "u_regs/_2138_",
  "u_regs/_2139_",
  "u_regs/_2140_",
  "u_regs/_2142_",
  "u_regs/_2145_",
  "u_regs/_2146_",
  "u_regs/_2147_",
  "u_regs/_2148_",
  "u_regs/_2149_",
  "u_regs/_2150_",
  "u_regs/_2151_",
  "u_regs/_2156_",
  "u_regs/_2157_",
  "u_regs/_2158_",
  "u_regs/_2159_",
  "u_regs/_2160_",
  "u_regs/_2162_",
  "u_regs/_2163_",
  "u_regs/_2164_",
  "u_regs/_2165_",
  "u_regs/_2169_",
  "u_regs/_2170_",
  "u_regs/_2171_",
  "u_regs/_2172_",
  "u_regs/_2173_",
  "u_regs/_2174_",
  "u_regs/_2175_",
  "u_regs/_2177_",
  "u_regs/_2178_",
  "u_regs/_2179_",
  "u_regs/_2180_",
  "u_regs/_2181_",
  "u_regs/_2184_",
  "u_regs/_2185_",
  "u_regs/_2186_",
  "u_regs/_2187_",
  "u_regs/_2188_",
  "u_regs/_2189_",
  "u_regs/_2190_",
  "u_regs/_2191_",
  "u_regs/_2192_",
  "u_regs/_2193_",
  "u_regs/_2194_",
  "u_regs/_2195_",
  "u_regs/_2196_",
  "u_regs/_2197_",
  "u_regs/_2198_",
  "u_regs/_2199_",
  "u_regs/_2200_",
  "u_regs/_2201_",
  "u_regs/_2202_",
  "u_regs/_2203_",
  "u_regs/_2204_",
  "u_regs/_2205_",
  "u_regs/_2206_",
  "u_regs/_2217_",
  "u_regs/_2218_",
  "u_regs/_2219_",
  "u_regs/_2230_",
  "u_regs/_2231_",
  "u_regs/_2232_",
  "u_regs/_2233_",
  "u_regs/_2234_",
  "u_regs/_2237_",
  "u_regs/_2238_",
  "u_regs/_2239_",
  "u_regs/_2240_",
  "u_regs/_2243_",
  "u_regs/_2244_",
  "u_regs/_2249_",
  "u_regs/_2254_",
  "u_regs/_2255_",
  "u_regs/_2256_",
  "u_regs/_2257_",
  "u_regs/_2258_",
  "u_regs/_2259_",
  "u_regs/_2260_",
  "u_regs/_2261_",
  "u_regs/_2262_",
  "u_regs/_2263_",
  "u_regs/_2264_",
  "u_regs/_2265_",
  "u_regs/_2266_",
  "u_regs/_2267_",
  "u_regs/_2269_",
  "u_regs/_2270_",
  "u_regs/_2272_",
  "u_regs/_2273_",
  "u_regs/_2274_",
  "u_regs/_2276_",
  "u_regs/_2277_",
  "u_regs/_2278_",
  "u_regs/_2280_",
  "u_regs/_2281_",
  "u_regs/_2283_",
  "u_regs/_2284_",
  "u_regs/_2285_",
  "u_regs/_2286_",
  "u_regs/_2288_",
  "u_regs/_2289_",
  "u_regs/_2291_",
  "u_regs/_2292_",
  "u_regs/_2293_",
  "u_regs/_2294_",
  "u_regs/_2295_",
  "u_regs/_2296_",
  "u_regs/_2297_",
  "u_regs/_2298_",
  "u_regs/_2299_",
  "u_regs/_2300_",
  "u_regs/_2301_",
  "u_regs/_2302_",
  "u_regs/_2303_",
  "u_regs/_2304_",
  "u_regs/_2305_",
  "u_regs/_2306_",
  "u_regs/_2308_",
  "u_regs/_2310_",
  "u_regs/_2311_",
  "u_regs/_2317_",
  "u_regs/_2322_",
  "u_regs/_2324_",
  "u_regs/_2325_",
  "u_regs/_2326_",
  "u_regs/_2327_",
  "u_regs/_2328_",
  "u_regs/_2329_",
  "u_regs/_2330_",
  "u_regs/_2331_",
  "u_regs/_2332_",
  "u_regs/_2333_",
  "u_regs/_2334_",
  "u_regs/_2335_",
  "u_regs/_2336_",
  "u_regs/_2337_",
  "u_regs/_2338_",
  "u_regs/_2339_",
  "u_regs/_2340_",
  "u_regs/_2341_",
  "u_regs/_2342_",
  "u_regs/_2343_",
  "u_regs/_2344_",
  "u_regs/_2346_",
  "u_regs/_2347_",
  "u_regs/_2348_",
  "u_regs/_2349_",
  "u_regs/_2350_",
  "u_regs/_2351_",
  "u_regs/_2352_",
  "u_regs/_2353_",
  "u_regs/_2354_",
  "u_regs/_2355_",
  "u_regs/_2356_",
  "u_regs/_2357_",
  "u_regs/_2358_",
  "u_regs/_2359_",
  "u_regs/_2360_",
  "u_regs/_2361_",
  "u_regs/_2362_",
  "u_regs/_2363_",
  "u_regs/_2436_",
  "u_regs/_2437_",
  "u_regs/_2438_",
  "u_regs/_2439_",
  "u_regs/_2440_",
  "u_regs/_2441_",
  "u_regs/_2442_",
  "u_regs/_2443_",
  "u_regs/_2444_",
  "u_regs/_2445_",
]
